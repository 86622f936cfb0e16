#!/bin/bash
# Strict antenna check of a GDS
set -euo pipefail

gds=${ANTENNA_GDS:?set ANTENNA_GDS}
top=${ANTENNA_TOP:?set ANTENNA_TOP}
out=${ANTENNA_OUT:-build/antenna_strict}
limit=${ANTENNA_LIMIT:-200}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")

# Count a diode only where it joins the net at or below the layer being summed. The kit's deck credits a
# diode that only a higher metal joins, so it passes the inputs of a hardened block whose abstract has no
# antenna figures.
echo "antenna: writing the strict deck from $decks/antenna.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict_antenna.drc"
for pattern in '"d" => diode' "area(d) > 0.16 ? 0 :" "script_dir = '$decks'"; do
  grep -qF "$pattern" "$out/strict_antenna.drc" || { echo "antenna: FAIL, the deck did not take the edit: $pattern"; exit 1; }
done

# Run the deck on the whole GDS
echo "antenna: checking $gds (top cell $top)"
${KLAYOUT:-klayout} -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" > "$out/klayout.log" 2>&1 || { tail -n 20 "$out/klayout.log"; echo "antenna: FAIL, klayout stopped"; exit 1; }
test -s "$out/antenna.lyrdb" || { echo "antenna: FAIL, no report"; exit 1; }

# Count the markers of every rule
python3 - "$out/antenna.lyrdb" "$limit" <<'PYTHON'
import re
import sys
import xml.etree.ElementTree as tree

report, limit = sys.argv[1], float(sys.argv[2])
root = tree.parse(report).getroot()
counts = {}
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
for category, count in sorted(counts.items()):
    print(f"antenna: {count} markers of {category}")
total = sum(counts.values())
print(f"FIGURE antenna_strict_markers {total}")
print("antenna: PASS" if total == 0 else "antenna: FAIL")
sys.exit(0 if total == 0 else 1)
PYTHON
