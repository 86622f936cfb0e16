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

The picture is the top's GDS of release 1.3 from run `rel14`: the four
slices in two rows with their stacked SRAMs (yellow), the top's own logic in
the spine between them, and the south-edge feed climbing the lower channel
on Metal4. The slice's own picture (runs/tap_slice_routed.png) comes from
the same run.

**Status: release 1.3 is signed off at both levels with both power goals
met (run rel14).** The slice ends SIGNOFF PASS at 39.88 mW against 40.0, and
the top SIGNOFF PASS at 208.81 mW for the whole block against 212.0, each
with `frozen` keeping release 1.2's pins, pin order and outline, and
`signoff run --release` passes on both (31 and 32 checks). The project's own
checks pass on the same databases. Setup and hold margins are smaller than
release 1.2's (Open items).

Release 1.3 recovers power at unchanged function, throughput, loop count,
outline, pins and pin order (doc/power.rst). Each slice reads only the SRAM
of the slot's error lane, the clock trees of both levels have no buffer
larger than `sg13g2_buf_8` and `sg13g2_buf_4` leaves, the tag line's status
registers and the slicer's staged squares sit behind their own clock gates,
and each slice takes its window straight from its history. Release 1.2's
locked testbench and case files pass unchanged at both levels, so every
output is release 1.2's, cycle for cycle.

## Targets and results

Every figure comes from run `rel14` at commit 0eaf13d (built from ec39780 and resumed at da4e802, runs/README.rst, rel14): `make -j2 signoff
THREADS=4` from a clean checkout into an empty build folder, which runs
`signoff run` on each level, then `make flat-timing`, the netlist
simulations and `make targets` on the same databases (runs/README.rst,
Release 1.3). The release 1.2 column is run `base14`, the same command on
commit 566678f, which rebuilt release 1.2 byte for byte.

| Target | Required | Release 1.2 | Release 1.3 | Source |
|---|---|---|---|---|
| Power, slice | at most 40.0 mW | 46.84 mW | 39.88 mW | `signoff run`, slice, typical, `workload` |
| Power, whole block | at most 212.0 mW | 247.70 mW | 208.81 mW | `signoff run`, top, each slice by its own run |
| Throughput | 2.0 symbols per clock | 2.000 | 2.000 | bench `workload` |
| Error loop | at most 16 cycles | 16 | 16 | `scripts/loop_count.py` |
| Coefficient accumulate | one cycle | one cycle | one cycle | `scripts/loop_count.py` |
| Bench, coverage, mutants | pass | pass | pass at both levels (29 of 30 and 20 of 20 mutants caught at each) | `signoff run` |
| Setup, slow corner, slice | 0 ns | +0.083 ns | +0.028 ns | `signoff run`, slice |
| Setup, slow corner, top | 0 ns | +0.104 ns | +0.012 ns | `signoff run`, top, slice by its views |
| Hold, every corner | 0 ns | slice +0.068 ns, top +0.108 ns | slice +0.078 ns, top +0.098 ns, both at fast | `signoff run` |
| Electrical (slew, capacitance, fanout) | clean | clean | clean at both levels | `signoff run` |
| Port skew at port registers | 0.5 ns in mission mode | pass | pass at both levels | `signoff run` |
| Flat timing, both levels | 0 ns | +0.104 ns setup, +0.108 ns hold | +0.012 ns setup at slow, +0.096 ns hold at fast; shift mode passes | `make flat-timing` |
| Slice ports within budget | every port, every instance | met | met at both corners and in both modes; least margin 0.498 ns (`scan_in` of `u_slice1`) | `make flat-timing` |
| Pins, pin order, outline | release 1.2's | | kept at both levels | `signoff run`, `frozen` at both levels |
| Outline | about 2:1 | 2510 x 1274 um, 1.97:1 | as release 1.2 | `make targets` |
| Channels between slices | at most 30 um | 29.60 um | 29.60 um | `make targets` |
| Clock skew over all registers, slow | reported | 0.708 ns | 0.869 ns | `make targets` |
| Static IR drop | 3%, 1.5% per level | 0.55% | 0.44% (slice 0.29%, top 0.15%) | `signoff run` |
| Full scan | every flop, 20 chains | pass | 978 of 978 and 6,786 of 6,786 flops flushed | `make scan-sim-slice`, `make scan-sim-top` |
| No unknown control output after reset | both levels | pass | pass at both levels, SRAM read enables included | `make xsim-slice`, `make xsim-top` |
| DRC, LVS, antennas | clean | clean | clean at both levels | `signoff run` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAM and clock gate behind wrappers |
| `model/` | cycle-exact reference model (Python) |
| `tb/`, `tests/` | self-checking testbench, case generator and generated cases, netlist benches |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | Yosys, OpenROAD and KLayout stages with one checkpoint each |
| `scripts/` | loop count, floorplan check, flat timing, port buffers, scan enable timing, cell growth, targets, power by unit and kind, layout pictures, landing checks, release floorplans |
| `signoff/`, `design.json`, `designs/` | sign-off configuration of each level, the locked limits, release 1.2's die, rows and pins for the `frozen` checks, and the pending list |
| `doc/` | specification, interface, floorplan, constraints, power, verification, design review, releases, integration |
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

It runs, and counts, the function checks of both levels (`signoff run
--only lock,design,bench,coverage,mutants` on `signoff/tap_slice.toml` and
`signoff/jaluit_eq.toml`), the loop count, the ECO netlist diff on a seeded
pair of netlists (`tests/eco_diff_seed.py`), the slice flow through
placement with its floorplan check and scan shift simulation, the netlist
simulations' scan flop against the kit's (`make netsim-cells`),
`signoff run --early` on the placed slice and on the synthesized top, and
the slice abstract that the top reads.

The whole design, from a clean checkout to GDS, the sign-off runs of both
levels and the project's own checks:

    make -j2 signoff THREADS=4

It builds the slice (`make final-slice`), its views (`make abstract-slice`,
one corner a session) and the top (`make final-top`), runs `signoff run` on
the slice (`signoff/tap_slice.toml`) and on the top
(`signoff/jaluit_eq.toml`), each with `frozen` keeping release 1.2's pins,
pin order and outline, then `make flat-timing`, the netlist simulations and
`make targets`. Release 1.3 was built at 4 threads, and the flow repeats a
run exactly only at the same thread count. `make handoff` builds and checks
the hand-off views (GDS, netlists, SPEF, SDC, the LEF and Liberty of the
slice and of the top, the top's budget SDCs) in `build/handoff`, which the
Jaluit-EQ integration guide lists, and runs `make correlation`, which
compares the top's Liberty with flat timing of the same database.
`make power-report` gives the power of both levels by kind and by unit from
the sign-off reports, with what the timing ECO added, and
`make power-window` the power over the workload's sustained stretch alone.
Every stage of a level can be built alone (`make place-slice`,
`make route-top` and so on), and `build/` can be deleted at any time.
`make eco-slice` runs the timing ECO on the routed database in two passes
(`11_eco.odb`, `12_eco2.odb`). `make eco-top` adds a third pass at the top
(`13_eco3.odb`, `flow/jaluit_eq/eco3.tcl`), which clocks the launching
register of each endpoint that still misses from the net above its leaf and
delays the capturing register's clock, where the other side has the slack.
The final stage reads the last pass of its level.

Earlier releases stay buildable from their own commits: release 1.2 with
`git checkout b6e3960 && make -j2 signoff THREADS=8` (its functional ECO with
`make signoff-eco` there), or from commit 566678f, whose `make -j2 signoff
THREADS=8` rebuilds release 1.2's databases byte for byte
(`make release-sums`); release 1.1 with `git checkout a00e8fc && make -j2
signoff THREADS=8`.

## Open items

Nothing stands in signoff/pending. Weaknesses that remain:

- Setup and hold margins are thinner than release 1.2's: the slice meets
  setup by 0.028 ns (0.083 ns before) and the top by 0.012 ns (0.104 ns),
  and the top meets hold by 0.098 ns (0.108 ns). The `buf_4` clock leaves
  are about 0.15 ns slower, the slice's worst path is the update's product
  stage and the top's is stage 3 of the vectoring, and the top needed its
  third ECO pass for one endpoint (runs/README.rst, rel14). Clock skew over
  all registers rose from 0.708 to 0.869 ns at slow.
- The slice is 0.12 mW under its power goal, so a small change of the
  slice's activity or layout can take it over.
- Sign-off's power analysis takes the pins of a Liberty `when` condition as
  independent. The SRAM wrapper holds `B_REN` high so that every read is
  charged; a design that drives two correlated pins of a condition would be
  undercounted (doc/power.rst).
- Taking the slice's window from its history saved no power (synthesis had
  already merged most of the window register) and left a multicycle
  exception from `slice_index`, which `make targets` proves by the ties at
  the top.
- The run record of rel14 is one `make signoff` resumed at two later
  commits in the same folder, as runs/README.rst records; the top's
  recorded sign-off was run again after a race between the two levels'
  sign-off runs, which `make signoff` now avoids.
- One mutant survives in each level's draw (doc/verification.rst), and
  neither can change an output.
- The duplicates tool still lists `scripts/flat_timing.tcl` against
  `scripts/liberty_correlation.tcl`, `flow/abstract.tcl` against
  `flow/top_abstract.tcl`, and the antenna rounds of
  `flow/jaluit_eq/eco3.tcl` against those of `flow/eco.tcl`, which would
  share a procedure in `flow/common.tcl`; that file is read by every stage,
  and release 1.3 was built without such a change.
