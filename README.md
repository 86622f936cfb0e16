# Jaluit-EQ

Jaluit-EQ is the adaptive equalizer of a wideband satellite demodulator, in
IHP SG13G2 at 137.5 MHz. Each clock it takes four T/2-spaced complex samples
(two symbols) from the front end, filters them with an 8-tap fractionally
spaced equalizer, removes the carrier phase with a pilot-aided estimator,
decides the 32APSK or 64APSK point and feeds the error back, so it delivers
two 10-bit complex symbols per clock (275 Msym/s). The design has four
hardened tap-slice partitions (`tap_slice`, two 256x32 two-port SRAMs each)
and the top (`jaluit_eq`) that sums, derotates, slices and forms the error.

![Routed top level](runs/jaluit_eq_routed.png)

The picture is the top's GDS from run `rel8` (runs/README.rst, Seventh
pass): the four slices in two rows with their stacked SRAMs (yellow), the
top's own logic in the spine between them, and the south-edge feed climbing
the lower channel on Metal4. The slice's own picture
(runs/tap_slice_routed.png) comes from the same run.

**Status: both levels SIGNOFF PASS in run `rel8`; one flat port budget
missed.** Run `rel8` (runs/README.rst, Seventh pass) holds the databases
that `make -j2 signoff THREADS=8` builds from a clean checkout of commit
6aede47: the clean run `rel9` of that commit built the same final databases
of both levels, byte for byte. Sign-off gives
SIGNOFF PASS for `tap_slice` (29 passed) and for `jaluit_eq` (30 passed,
`levels` included). The slice meets setup by 0.083 ns and hold by 0.068 ns,
the top by 0.215 ns and 0.100 ns. Of the project's own checks, the scan shift
through all 20 chains, both four-state runs and `make targets` pass, and
`make flat-timing` fails on one budget: four bits of `psum_real0_o` of
`u_slice1` spend 5.175 ns outside the slice against 5.0 ns, with +1.043 ns of
flat slack. By the specification's rule the design is therefore not yet
signed off; the miss stands in `signoff/pending`. Release 1.0
(doc/release.rst, run `release`, commit 12689c3) was not signed off, and
`rel8` has not been made a release.

## Targets and results

Every figure comes from run `rel8`: sign-off of each level by `signoff run`,
then `make flat-timing`, the netlist simulations and `make targets` on the
same databases.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | 2.0 symbols per clock | 2.000 | bench `workload` |
| Error loop | at most 16 cycles | 16 | `scripts/loop_count.py` |
| Coefficient accumulate | one cycle | one cycle | `scripts/loop_count.py` |
| Bench, coverage, mutants | pass | pass at both levels (29 of 30 and 20 of 20 mutants caught at each) | `signoff run` |
| Setup, slow corner, slice | 0 ns | +0.083 ns (5,264 endpoints) | `signoff run`, slice |
| Setup, slow corner, top | 0 ns | +0.215 ns (15,123 endpoints) | `signoff run`, top, slice by its views |
| Hold, every corner | 0 ns | slice +0.068 ns, top +0.100 ns, both at fast | `signoff run` |
| Electrical (slew, capacitance, fanout) | clean | clean at both levels, every corner and mode | `signoff run` |
| Port skew at port registers | 0.5 ns in mission mode | slice 0.409 ns, top 0.180 ns at slow | `signoff run` |
| Flat timing, both levels | 0 ns | setup +0.215 ns at slow, hold +0.100 ns at fast (mission mode); shift mode passes | `make flat-timing` |
| Slice ports within budget | every port, every instance | missed: `psum_real0_o` of `u_slice1`, 4 bits, 5.175 ns against 5.0 ns at slow (flat slack +1.043 ns); every other port within budget at both corners, `scan_en` in shift included (runs/flat_ports.txt) | `make flat-timing` |
| Slice utilization | 54% at freeze | 54% of the frozen netlist (the current one, with the product registers added after the freeze, 54.4% on the fixed outline), 70.0% of the final layout | `make targets` |
| Spine utilization | 58% at freeze | 57.6% of the scanned netlist, 69.5% of the final layout | `make targets` |
| Outline | about 2:1 | 2510 x 1274 um, 1.97:1 | `make targets` |
| Channels between slices | at most 30 um | 29.60 um | `make targets` |
| Clock across levels | slices within the top's skew | slices' registers 0.049 to 0.128 ns after the top's at slow, 0.021 to 0.079 ns at fast | `make flat-timing`, `make targets` |
| Static IR drop | 3%, 1.5% per level | slice 0.38%, top 0.19%, 0.57% together | `signoff run` |
| Full scan | every flop, 20 chains | slice 964 of 964 flops flushed, top 6,662 of 6,662 | `make scan-sim-slice`, `make scan-sim-top` |
| No unknown control output after reset | both levels | both pass (slice 14,464 and top 9,856 output bits checked, none unknown) | `make xsim-slice`, `make xsim-top` |
| DRC, LVS | clean | clean at both levels | `signoff run` |
| Antennas | clean | clean at both levels | `signoff run` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAM and clock gate behind wrappers |
| `model/` | cycle-exact reference model (Python) |
| `tb/`, `tests/` | self-checking testbench, case generator and generated cases, netlist benches |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | Yosys, OpenROAD and KLayout stages with one checkpoint each |
| `scripts/` | loop count, floorplan check, flat timing, port buffers, scan enable timing, cell growth, targets, layout pictures, landing checks |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, constraints, verification, design review |
| `runs/` | run tables, run records, sign-off figures and layout pictures |

## Tools

The installed `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts. Building needs Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module and
Python 3, all as installed on the project's machines, with the IHP SG13G2
kit in `$PDK_ROOT` and the OpenROAD flow scripts' platform files in
`$FLOW_HOME`.

## Commands

The test command, which CI runs:

    make ci

It runs, and counts, the function checks of both levels
(`signoff run --only lock,design,bench,coverage,mutants`), the loop count,
the slice flow through placement with its floorplan check and scan shift
simulation, the netlist simulations' scan flop against the kit's
(`make netsim-cells`), `signoff run --early` on the placed slice and on the
synthesized top, and the slice abstract that the top reads.

The whole design, from a clean checkout to GDS, the sign-off runs of both
levels and the project's own checks:

    make -j2 signoff

It builds the slice (`make final-slice`), its views (`make abstract-slice`,
one corner a session), the top (`make final-top`), then runs `signoff run`
on both levels, `make flat-timing`, the netlist simulations and
`make targets`. `make handoff` builds and checks the hand-off views (GDS,
netlists, SPEF, SDC, the slice's LEF and Liberty) in `build/handoff`, which
the Jaluit-EQ integration guide lists. Every stage of a
level can be built alone (`make place-slice`, `make route-top` and so on), and
`build/` can be deleted at any time. `make eco-slice` and `make eco-top` run
the timing ECO stage on a routed database in two passes (`11_eco.odb`,
`12_eco2.odb`), and the final stage reads the second.

## Open items

- Flat port budget: four bits of `psum_real0_o` of `u_slice1` spend 5.175 ns
  outside the slice against the 5.0 ns budget (flat slack +1.043 ns, run
  `rel8`). The top's flow repairs the whole path's slack and does not see the
  slice's budget; run `rel6`, before the channel obstruction moved the top's
  routes, met every budget. Listed in `signoff/pending`.
- Run `rel8` kept its slice and the top's first stages from run `rel7` by
  their content stamps. A clean `make -j2 signoff THREADS=8` of the same
  commit (run `rel9`, runs/README.rst, Seventh pass) built final databases
  identical to `rel8`'s, byte for byte, at both levels (GDS identical by
  `strmcmp`), and repeated every result: SIGNOFF PASS at both levels and
  the same flat budget miss.
- The slice meets setup by 0.083 ns on a reset path and the top by
  0.215 ns; the ECO stage closes both from about -0.3 ns (slice) and
  -0.8 ns (top) at global route, so small changes upstream can reopen them.
- One mutant survives in each level's draw (doc/verification.rst), and
  neither can change an output. Sign-off's mutant check passes at both
  levels, with 29 of 30 and 20 of 20 caught in each.
- Pilot phase estimation uses only the error lane of each pilot word, which
  limits the phase accuracy at 64APSK (doc/verification.rst).
