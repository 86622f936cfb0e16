#!/usr/bin/env python3
# Frozen check's exceptions from the cells that the functional ECO removed

import re
import sys

removed_path, config_path = sys.argv[1], sys.argv[2]
with open(removed_path) as handle:
    names = sorted(line.strip() for line in handle if line.strip())
print(f"frozen except: {len(names)} removed cells from {removed_path}")

# Write the list into the frozen table, in place of an earlier one
with open(config_path) as handle:
    text = handle.read()
listing = "except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]\n"
comment = "# Cells that the functional ECO removed, written by eco/frozen_except.py from its removed_cells.txt\n"
text = re.sub(r"# Cells that the functional ECO removed[^\n]*\nexcept = \[\n(  \"[^\n]*\",\n)*\]\n", "", text)
if "except = [" in text:
    sys.exit("frozen except: FAIL, an exception list that this script did not write stands in " + config_path)
if "\nreason = " not in text.split("[frozen]", 1)[1]:
    sys.exit("frozen except: FAIL, no reason line in the frozen table of " + config_path)
head, tail = text.split("[frozen]", 1)
before, after = tail.split("\nreason = ", 1)
text = head + "[frozen]" + before + "\n" + comment + listing + "reason = " + after
with open(config_path, "w") as handle:
    handle.write(text)
print(f"frozen except: wrote {config_path}")
