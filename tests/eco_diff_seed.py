# Seeded test of the ECO netlist diff

import os
import pathlib
import re
import subprocess
import sys
import tempfile

FLOPS = 21
ROOT = pathlib.Path(__file__).resolve().parent.parent
DIFF = pathlib.Path(os.environ.get("ECO_DIFF", ROOT / "flow" / "eco_diff.py"))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


# Write a netlist of 21 flops, a rare AND of 20 of them, and two endpoints r and s
def netlist(new):
    lines = ["module top (clk, in, out_r, out_s);", " input clk;", f" input [{FLOPS - 1}:0] in;",
             " output out_r;", " output out_s;"]
    wires = ["high", "r_d", "r_q", "s_d", "s_q", "x", "rare", "rare_top"]
    wires += [f"q{index}_q" for index in range(FLOPS)] + [f"rare_{group}" for group in range(5)]
    lines += [f" wire {wire};" for wire in wires]
    for index in range(FLOPS):
        lines.append(f" sg13g2_dfrbpq_1 q{index} (.CLK(clk), .D(in[{index}]), .RESET_B(high), .Q(q{index}_q));")
    lines.append(" sg13g2_tiehi tie (.L_HI(high));")

    # True on one pattern in a million, so that random patterns see it as constant zero
    for group in range(5):
        pins = ", ".join(f".{pin}(q{1 + 4 * group + offset}_q)" for offset, pin in enumerate("ABCD"))
        lines.append(f" sg13g2_and4_1 rare_and{group} ({pins}, .X(rare_{group}));")
    lines.append(" sg13g2_and4_1 rare_and5 (.A(rare_0), .B(rare_1), .C(rare_2), .D(rare_3), .X(rare_top));")
    lines.append(" sg13g2_and2_1 rare_and6 (.A(rare_top), .B(rare_4), .X(rare));")

    # Change both endpoints by the rare term only, r in its own cone and s through an inner net
    if new:
        lines.append(" sg13g2_xor2_1 r_logic (.A(q0_q), .B(rare), .X(r_d));")
        lines.append(" sg13g2_xor2_1 x_logic (.A(q0_q), .B(rare), .X(x));")
        lines.append(" sg13g2_and2_1 s_logic (.A(x), .B(q1_q), .X(s_d));")
    else:
        lines.append(" sg13g2_buf_1 r_logic (.A(q0_q), .X(r_d));")
        lines.append(" sg13g2_or2_1 s_logic (.A(q0_q), .B(q1_q), .X(s_d));")
    lines.append(" sg13g2_dfrbpq_1 r (.CLK(clk), .D(r_d), .RESET_B(high), .Q(r_q));")
    lines.append(" sg13g2_dfrbpq_1 s (.CLK(clk), .D(s_d), .RESET_B(high), .Q(s_q));")
    lines.append(" sg13g2_buf_1 out_r_buffer (.A(r_q), .X(out_r));")
    lines.append(" sg13g2_buf_1 out_s_buffer (.A(s_q), .X(out_s));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main(folder):
    (folder / "old.v").write_text(netlist(False))
    (folder / "new.v").write_text(netlist(True))
    print(f"eco diff seed: netlists in {folder}, diff {DIFF}")

    # Run the diff on the seeded pair
    environment = dict(os.environ, ECO_OLD_NETLIST=str(folder / "old.v"), ECO_NEW_NETLIST=str(folder / "new.v"),
                       ECO_LIBERTY=LIBERTY, ECO_PATCH=str(folder / "eco.patch"))
    result = subprocess.run([sys.executable, str(DIFF)], env=environment, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        sys.exit("eco diff seed: FAIL, the diff stopped")

    # Check that both endpoints changed and that each new cone reads the rare term
    match = re.search(r"eco diff: (\d+) endpoints changed", result.stdout)
    if match is None:
        sys.exit("eco diff seed: FAIL, no count of changed endpoints")
    patch = (folder / "eco.patch").read_text()
    rewired = set(re.findall(r"^rewire (\S+) D ", patch, re.MULTILINE))
    rare_reads = len(re.findall(r"^connect \S+ \S+ pin:rare_and6/X$", patch, re.MULTILINE))
    print(f"eco diff seed: {match.group(1)} endpoints changed, D of {sorted(rewired)} rewired, "
          f"{rare_reads} reads of the rare term")
    if int(match.group(1)) != 2 or rewired != {"r", "s"} or rare_reads < 2:
        sys.exit("eco diff seed: FAIL, a change on one pattern in a million was taken for no change")
    print("eco diff seed: PASS")


if not pathlib.Path(LIBERTY).is_file():
    sys.exit(f"eco diff seed: FAIL, no Liberty file {LIBERTY}")
with tempfile.TemporaryDirectory(prefix="eco_diff_seed_") as scratch:
    main(pathlib.Path(scratch))
