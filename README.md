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

The picture is the top's GDS of release 1.4 from run `rel17`: the four
slices in two rows with their stacked SRAMs (yellow), the top's own logic in
the spine between them, and the south-edge feed climbing the lower channel
on Metal4. The slice's own picture (runs/tap_slice_routed.png) comes from
the same run.

**Status: release 1.4 is signed off at both levels with both power goals
met.** Run rel17, one clean `make -j2 signoff THREADS=4` of commit db59513,
ended with exit status 0: the slice SIGNOFF PASS at 39.99 mW against 40.0,
the top SIGNOFF PASS at 211.25 mW for the whole block against 212.0, and
every own check passed (`make targets` 25 of 25). `signoff run --release`
passes on both levels of that run.

Release 1.4 puts clusters of spare cells into the base layers of both levels,
so that a late fix of the function can be made in metal alone
(doc/eco.rst, Spare cells). Each cluster holds two scan flops with reset,
small gates, inverters, two `buf_4` and its tie cells, and no register lies
more than 150 um from one: 13 clusters in the slice and 33 at the top. The
function, throughput, loop count, outline, pins and pin order are release
1.3's, and release 1.2's locked testbench and case files pass unchanged at
both levels.

## Targets and results

Every release 1.4 figure comes from run `rel17` at commit db59513: `make
-j2 signoff THREADS=4` from a clean checkout into an empty build folder, run
through without resuming, which runs `signoff run` on each level, then
`make flat-timing`, the netlist simulations, the strict antenna deck and
`make targets` on the same databases (runs/README.rst, Sign-off recipe of
release 1.4, rel17). The release 1.3 column is run `rel14`.

| Target | Required | Release 1.3 | Release 1.4 | Source |
|---|---|---|---|---|
| Power, slice | at most 40.0 mW | 39.88 mW | 39.99 mW | `signoff run`, slice, typical, `workload` |
| Power, whole block | at most 212.0 mW | 208.81 mW | 211.25 mW | `signoff run`, top, each slice by its own run |
| Spare cells | clusters in every unit's region, every register within 150 um | none | slice 13 clusters, 338 cells (1.7%); top 33 clusters, 858 cells (2.0%); farthest register 134 um at both | `make targets` (spare report) |
| Throughput | 2.0 symbols per clock | 2.000 | 2.000 | bench `workload` |
| Error loop | at most 16 cycles | 16 | 16 | `scripts/loop_count.py` |
| Coefficient accumulate | one cycle | one cycle | one cycle | `scripts/loop_count.py` |
| Bench, coverage, mutants | pass | pass | pass at both levels | `signoff run` |
| Setup, slow corner, slice | 0 ns | +0.028 ns | +0.090 ns | `signoff run`, slice |
| Setup, slow corner, top | 0 ns | +0.012 ns | +0.074 ns | `signoff run`, top, slice by its views |
| Hold, every corner | 0 ns | slice +0.078 ns, top +0.098 ns | slice +0.082 ns, top +0.106 ns, both at fast | `signoff run` |
| Electrical (slew, capacitance, fanout) | clean | clean | clean at both levels | `signoff run` |
| Port skew at port registers | 0.5 ns in mission mode | pass | pass at both levels | `signoff run` |
| Flat timing, both levels | 0 ns | +0.012 ns setup, +0.096 ns hold | +0.074 ns setup at slow, +0.089 ns hold at fast; shift mode passes | `make flat-timing` |
| Slice ports within budget | every port, every instance | met | met at both corners and in both modes; least margin 0.069 ns (hold of `chain_sample_i[3]`, `u_slice0`) | `make flat-timing` |
| Pins, pin order, outline | release 1.2's | kept | kept at both levels | `signoff run`, `frozen` at both levels |
| Outline | about 2:1 | 2510 x 1274 um, 1.97:1 | as release 1.2 | `make targets` |
| Utilization | 54% in the slice and 58% in the spine at freeze | as release 1.2 | placed 66.0% and 67.7%, within the placement windows of 70% and 72%; final 70.1% and 72.1% | `make targets` (floorplan check) |
| Channels between slices | at most 30 um | 29.60 um | 29.60 um | `make targets` |
| Clock skew over all registers, slow | reported | 0.869 ns | 0.845 ns | `make targets` |
| Static IR drop | 3%, 1.5% per level | 0.44% (slice 0.29%, top 0.15%) | 0.64% (slice 0.45%, top 0.19%) | `signoff run` |
| Full scan | every flop, 20 chains | 978 and 6,786 flops flushed | 978 of 978 and 6,786 of 6,786 flops flushed, spare flops outside the chains | `make scan-sim-slice`, `make scan-sim-top` |
| No unknown control output after reset | both levels | pass | pass at both levels | `make xsim-slice`, `make xsim-top` |
| DRC, LVS, antennas | clean | clean | clean at both levels | `signoff run` |
| Strict antenna deck | ratio at most 220 against 200 | 32 markers at the top (330.45) | 0 markers at both levels, on all 31 rules of the deck | `make antenna-strict` |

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
the slice abstract that the top reads, and the bad-input tests of the spare
report (`make spare-report-test`), of the strict antenna summary
(`make antenna-strict-test`) and of the targets table and the step statuses
of `make signoff` (`make targets-test`).

The whole design, from a clean checkout to GDS, the sign-off runs of both
levels and the project's own checks:

    make -j2 signoff THREADS=4

It builds the slice (`make final-slice`), its views (`make abstract-slice`,
one corner a session) and the top (`make final-top`), runs `signoff run` on
the slice (`signoff/tap_slice.toml`) and on the top
(`signoff/jaluit_eq.toml`), each with `frozen` keeping release 1.2's pins,
pin order and outline, then `make flat-timing`, the netlist simulations and
`make antenna-strict` (the kit's antenna deck made strict, on both GDS) and
`make targets`, which includes the spare report of both levels. Every step
runs whatever the others give, its exit status is kept in `build/status`,
and `make signoff` ends with `make signoff-status`, which lists the steps and
exits nonzero if any failed. Release 1.4
was built at 4 threads, and the flow repeats a run exactly only at the same
thread count. `make handoff` builds and checks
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

Earlier releases stay buildable from their own commits: release 1.3 with
`git checkout 884419e && make -j2 signoff THREADS=4`, release 1.2 with
`git checkout b6e3960 && make -j2 signoff THREADS=8` (its functional ECO with
`make signoff-eco` there), or from commit 566678f, whose `make -j2 signoff
THREADS=8` rebuilds release 1.2's databases byte for byte
(`make release-sums`); release 1.1 with `git checkout a00e8fc && make -j2
signoff THREADS=8`.

## Open items

Nothing stands in signoff/pending. Weaknesses that remain:

- The slice is 0.01 mW under its power goal (39.99 mW), and the block
  0.75 mW (211.25 mW). The spares take leakage alone, but their places move
  other cells: the first trial slice with them read 40.05 mW, and the slice
  met the goal only with the clock stage's sizing for power
  (doc/power.rst, Release 1.4). Any change of the slice's layout is a new
  draw of that figure.
- Setup is better than in release 1.3 at both levels. The slice's +0.090 ns
  is above release 1.2's +0.083 ns, but the top's +0.074 ns is below its
  +0.104 ns, and the top still needs two ECO passes after routing to close
  (its third pass finds nothing left to repair). Stage 3 of the vectoring
  was rewritten as one carry chain and proved equal over every input pair,
  but synthesis then mapped stage 5 slower and the trial top ended worse
  (+0.037 against +0.158 ns, runs dev15v and dev15t), so the old form
  stays. Release 1.2's window register was tried again and cost the slice's
  placement 0.27 ns (runs exp15A and exp15B), so release 1.3's window and
  its multicycle exception from `slice_index` stay (doc/constraints.rst).
- The final databases stand 0.1 points above the placement's utilization
  windows (slice 70.1% against 70%, top 72.1% against 72%), with routing
  and DRC clean at sign-off.
- No metal-only ECO has used a spare yet. The procedure in doc/eco.rst,
  the list of used spares that the scripts will read, and the clearing of
  the do-not-touch marks are a plan for the next release.
- Sign-off's power analysis takes the pins of a Liberty `when` condition as
  independent. The SRAM wrapper holds `B_REN` high so that every read is
  charged (doc/power.rst).
- One mutant survives in each level's draw (doc/verification.rst), and
  neither can change an output.
- `flow/spares.tcl` repeats its nearest-centre loop in two procedures,
  which the duplicates tool lists; the file is part of release 1.4's build
  and was left as built.
