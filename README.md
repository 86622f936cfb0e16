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

The picture is the top's GDS from run `rel11`, the release run of release
1.1 (runs/README.rst, Eighth pass): the four slices in two rows with their
stacked SRAMs (yellow), the top's own logic in the spine between them, and
the south-edge feed climbing the lower channel on Metal4. The slice's own
picture (runs/tap_slice_routed.png) comes from the same run.

**Status: signed off at both levels, release 1.1.** Run `rel11` is one
`make -j2 signoff THREADS=8` from a clean checkout of commit a00e8fc into an
empty build folder (runs/README.rst, Eighth pass). Sign-off gives SIGNOFF PASS
for `tap_slice` (29 passed) and for `jaluit_eq` (30 passed, `levels`
included). The slice meets setup by 0.083 ns and hold by 0.068 ns, the top by
0.159 ns and 0.108 ns. The project's own checks pass on the same databases:
flat timing at both corners and in both modes with every slice port of every
instance within its budget, the scan shift through all 20 chains, both
four-state runs and `make targets`. Nothing stands in `signoff/pending`.
`signoff run --release` passes on both levels of the same build (30 and 31
checks), and release 1.1 (doc/release.rst) is made from it with
`make handoff`, whose check passes.

## Targets and results

Every figure comes from run `rel11` (commit a00e8fc): sign-off of each level
by `signoff run`, then `make flat-timing`, the netlist simulations and
`make targets` on the same databases.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | 2.0 symbols per clock | 2.000 | bench `workload` |
| Error loop | at most 16 cycles | 16 | `scripts/loop_count.py` |
| Coefficient accumulate | one cycle | one cycle | `scripts/loop_count.py` |
| Bench, coverage, mutants | pass | pass at both levels (29 of 30 and 20 of 20 mutants caught at each) | `signoff run` |
| Setup, slow corner, slice | 0 ns | +0.083 ns (5,264 endpoints) | `signoff run`, slice |
| Setup, slow corner, top | 0 ns | +0.159 ns (15,123 endpoints) | `signoff run`, top, slice by its views |
| Hold, every corner | 0 ns | slice +0.068 ns, top +0.108 ns, both at fast | `signoff run` |
| Electrical (slew, capacitance, fanout) | clean | clean at both levels, every corner and mode | `signoff run` |
| Port skew at port registers | 0.5 ns in mission mode | slice 0.409 ns, top 0.094 ns at slow | `signoff run` |
| Flat timing, both levels | 0 ns | setup +0.159 ns at slow, hold +0.106 ns at fast (mission mode); shift mode passes (setup +13.251 ns, hold +0.106 ns) | `make flat-timing` |
| Slice ports within budget | every port, every instance | met: every port bit of every instance within its budget at both corners and in both modes, `scan_en` in shift included; least margin 0.425 ns (`rst_n` of `u_slice0`), partial sums at most 4.470 ns against 5.0 ns (runs/flat_ports.txt) | `make flat-timing` |
| Slice utilization | 54% at freeze | 54% of the frozen netlist (the current one, with the product registers added after the freeze, 54.4% on the fixed outline), 70.0% of the final layout | `make targets` |
| Spine utilization | 58% at freeze | 57.6% of the scanned netlist, 69.4% of the final layout | `make targets` |
| Outline | about 2:1 | 2510 x 1274 um, 1.97:1 | `make targets` |
| Channels between slices | at most 30 um | 29.60 um | `make targets` |
| Clock across levels | slices within the top's skew | slices' registers 0.019 to 0.163 ns after the top's at slow, 0.032 to 0.107 ns at fast | `make flat-timing`, `make targets` |
| Static IR drop | 3%, 1.5% per level | slice 0.38%, top 0.17%, 0.55% together | `signoff run` |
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

It runs, and counts, the function checks of both levels and of release 1.2's
patched sources (`signoff run --only lock,design,bench,coverage,mutants` on
`signoff/tap_slice.toml`, `signoff/jaluit_eq.toml` and, after
`make eco-source`, `signoff/jaluit_eq_eco.toml`), the loop count of both,
the slice flow through placement with its floorplan check and scan shift
simulation, the netlist simulations' scan flop against the kit's
(`make netsim-cells`), `signoff run --early` on the placed slice and on the
synthesized top, and the slice abstract that the top reads.

The whole design, from a clean checkout to GDS, the sign-off runs of both
levels and the project's own checks:

    make -j2 signoff

It builds the slice (`make final-slice`), its views (`make abstract-slice`,
one corner a session), the released top of release 1.1 (`make final-top`),
then release 1.2 as a functional ECO on that top (`make final-eco`,
doc/eco.rst), runs `signoff run` on the slice and on the ECO's top
(`signoff/jaluit_eq_eco.toml`), `make release-sums` (the slice views and the
ECO's start against release 1.1's checksums), `make flat-timing`, the netlist
simulations and `make targets`, all on release 1.2's databases. `make handoff` builds and checks the hand-off views (GDS,
netlists, SPEF, SDC, the LEF and Liberty of the slice and of the top, the
top's budget SDCs) in `build/handoff`, which the Jaluit-EQ integration guide
lists, and runs `make correlation`, which compares the top's Liberty with
flat timing of the same database (runs/top_liberty_correlation.txt). Every stage of a
level can be built alone (`make place-slice`, `make route-top` and so on), and
`build/` can be deleted at any time. `make eco-slice` and `make eco-top` run
the timing ECO stage on a routed database in two passes (`11_eco.odb`,
`12_eco2.odb`), and the final stage reads the second.

Release 1.2 is built by patches in `eco/` that `make eco-source` applies to a
copy of the sources in `build/jaluit_eq_eco/src`; `rtl/`, `model/`, `tb/`
and `tests/` hold release 1.1. `make synth-eco`, `make eco-function`,
`make eco-timing` and `make final-eco` are its stages, and
`make frozen-except` writes the cells that the ECO removes into the frozen
table of `signoff/jaluit_eq_eco.toml`.

Release 1.1 stays buildable. From this checkout, `make final-top` builds its
top exactly as released (`make release-sums` checks it against run rel11's
checksums), and `signoff run signoff/jaluit_eq.toml` signs it off. From its
own commit, `git checkout a00e8fc && make -j2 signoff`.

## Open items

Nothing is pending at either level. Weaknesses that remain:

- The slice meets setup by 0.083 ns on a reset path and the top by
  0.159 ns; the ECO stage closes the slice from about -0.3 ns at global route
  and the top from -0.58 ns, so small changes upstream can reopen them.
- The top's flow counts the slice budgets from the clock pin's late arrival,
  a little tighter than flat timing, which counts from each instance's mean
  register arrival (doc/constraints.rst, Budgets in the top's flow).
- One mutant survives in each level's draw (doc/verification.rst), and
  neither can change an output. Sign-off's mutant check passes at both
  levels, with 29 of 30 and 20 of 20 caught in each.
- Pilot phase estimation uses only the error lane of each pilot word, which
  limits the phase accuracy at 64APSK (doc/verification.rst).
