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

The picture is the top's GDS of release 1.2, the fallback layout
(runs/README.rst, Release 1.2), from run `rel12`, whose databases run
`rel13` rebuilt byte for byte: the four slices in two rows with their
stacked SRAMs (yellow), the top's own logic in the spine between them, and
the south-edge feed climbing the lower channel on Metal4. The slice's own
picture (runs/tap_slice_routed.png) comes from the same run.

**Status: release 1.2 is signed off from its fallback layout; its functional
ECO is not signed off.** Release 1.2 takes the pilot phase error from both
lanes of each pilot word (doc/spec.rst, Pilot phase error), which improves
the phase estimate of one pilot field by 1/sqrt(2) (8.28 and 11.04 degrees
RMS at 20 dB for 32APSK and 64APSK, against 11.70 and 15.70) and gives
4.26 degrees RMS on the bench's pilot phase run, whose limit of 4.80 degrees
release 1.1 fails (5.85).

Run `rel13` is one `make -j2 signoff THREADS=8` from a clean checkout of
commit b6e3960 into an empty build folder (runs/README.rst, Release 1.2).
It rebuilt the slice and the released top of release 1.1 byte for byte (GDS
but for its dates, `make release-sums`) and built the top of release 1.2 as
the fallback: the top built again from synthesis of the new RTL with the
released outline, pins and slice placement (`make final-fallback`,
doc/eco.rst). The slice ends SIGNOFF PASS (29 passed) and the top SIGNOFF
PASS (31 passed), with the `frozen` check keeping the released pins, pin
order and outline; setup +0.104 ns and hold +0.108 ns at the top. The own
checks pass on the same databases, `make handoff` and its correlation pass,
and `signoff run --release` passes on both levels (30 and 32 checks).
Release 1.2 (doc/release.rst) is made from these databases.

The functional ECO on the released top (`make signoff-eco`,
`signoff/jaluit_eq_eco.toml`) keeps every released cell in place and size
and passes every other check, but misses setup by 1.138 ns (run ecofix8),
because the new cells find free sites only far from their
logic in a spine at 71% (doc/eco.rst, Why the ECO does not fit the spine;
signoff/pending). Release 1.1 stays as released (doc/release.rst,
Release 1.1).

## Targets and results

Every figure comes from run `rel13` at commit b6e3960 (release 1.2, the
fallback layout of the top and the slice of release 1.1): `make signoff`,
which runs `signoff run` on each level, then `make flat-timing`, the netlist
simulations and `make targets` on the same databases (runs/README.rst,
Release 1.2). Run `rel12` gave the same databases and figures. The
functional ECO is not signed off (Open items).

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | 2.0 symbols per clock | 2.000 | bench `workload` |
| Error loop | at most 16 cycles | 16 | `scripts/loop_count.py` |
| Coefficient accumulate | one cycle | one cycle | `scripts/loop_count.py` |
| Bench, coverage, mutants | pass | pass at both levels (29 of 30 and 20 of 20 mutants caught at each), pilot phase 4.26 degrees RMS against 4.80 | `signoff run` |
| Setup, slow corner, slice | 0 ns | +0.083 ns (5,264 endpoints) | `signoff run`, slice |
| Setup, slow corner, top | 0 ns | +0.104 ns (15,463 endpoints) | `signoff run`, top, slice by its views |
| Hold, every corner | 0 ns | slice +0.068 ns, top +0.108 ns, both at fast | `signoff run` |
| Electrical (slew, capacitance, fanout) | clean | clean at both levels, every corner and mode | `signoff run` |
| Port skew at port registers | 0.5 ns in mission mode | slice 0.409 ns, top at most 0.332 ns at slow | `signoff run` |
| Flat timing, both levels | 0 ns | setup +0.104 ns at slow, hold +0.108 ns at fast (mission mode); shift mode passes (setup +29.54 ns) | `make flat-timing` |
| Slice ports within budget | every port, every instance | met at both corners and in both modes; least setup margin 0.448 ns (`psum_real0_o[0]` of `u_slice1`, 4.552 ns against 5.0 ns) | `make flat-timing` |
| Slice utilization | 54% at freeze | 54% of the frozen netlist, 70.0% of the final layout | `make targets` |
| Spine utilization | 58% at freeze | 59.0% of the scanned netlist of release 1.2 (57.6% at release 1.1's freeze), 71.5% of the final layout | `make targets`, floorplan stage |
| Outline | about 2:1 | 2510 x 1274 um, 1.97:1, as release 1.1 | `make targets` |
| Channels between slices | at most 30 um | 29.60 um | `make targets` |
| Clock across levels | slices within the top's skew | slices' registers 0.023 to 0.118 ns after the top's at slow, 0.013 to 0.052 ns at fast | `make flat-timing`, `make targets` |
| Static IR drop | 3%, 1.5% per level | slice 0.38%, top 0.17%, 0.55% together | `signoff run` |
| Full scan | every flop, 20 chains | slice 964 of 964 flops flushed, top 6,730 of 6,730 | `make scan-sim-slice`, `make scan-sim-top` |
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
| `eco/` | release 1.2's RTL and test patches, applied to a copy of the sources by `make eco-source`, and the generators of the copy's description and of the frozen check's exceptions |
| `signoff/`, `design.json`, `designs/` | sign-off configurations (release 1.1, its ECO and its fallback), the locked limits and the pending list |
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
(`make netsim-cells`), the ECO netlist diff on a seeded pair of netlists
(`tests/eco_diff_seed.py`), `signoff run --early` on the placed slice and on
the synthesized top, and the slice abstract that the top reads.

The whole design, from a clean checkout to GDS, the sign-off runs of both
levels and the project's own checks:

    make -j2 signoff

It builds the slice (`make final-slice`), its views (`make abstract-slice`,
one corner a session), the released top of release 1.1 (`make final-top`),
which is the start of the `frozen` check and of `make release-sums`, and
the top of release 1.2 (`make final-fallback`, doc/eco.rst, Fallback). It
then runs `signoff run` on the slice (`signoff/tap_slice.toml`) and on the
top of release 1.2 (`signoff/jaluit_eq_fallback.toml`, with `frozen`
keeping the released pins, pin order and outline), `make release-sums` (the
slice views and the released top against release 1.1's checksums),
`make flat-timing`, the netlist simulations and `make targets`, all on
release 1.2's databases. `make handoff` builds and checks the hand-off views
(GDS, netlists, SPEF, SDC, the LEF and Liberty of the slice and of the top,
the top's budget SDCs) in `build/handoff`, which the Jaluit-EQ integration
guide lists, and runs `make correlation`, which compares the top's Liberty
with flat timing of the same database (runs/top_liberty_correlation.txt).
Every stage of a level can be built alone (`make place-slice`,
`make route-top` and so on), and `build/` can be deleted at any time.
`make eco-slice` and `make eco-top` run the timing ECO stage on a routed
database in two passes (`11_eco.odb`, `12_eco2.odb`), and the final stage
reads the second.

The sources of release 1.2 are patches in `eco/` that `make eco-source`
applies to a copy of the sources in `build/jaluit_eq_eco/src`; `rtl/`,
`model/`, `tb/` and `tests/` hold release 1.1. The functional ECO on the
released top, which is not signed off, has its own stages (`make synth-eco`,
`make eco-function`, `make eco-timing`, `make final-eco`) and sign-off
(`make signoff-eco`, `signoff/jaluit_eq_eco.toml`), and
`make frozen-except` writes the cells that it removes into the frozen table
of that configuration. `make eco-evidence` draws where the ECO put its new
cells (runs/jaluit_eq_eco_placement.png).

Release 1.1 stays buildable. From this checkout, `make final-top` builds its
top exactly as released (`make release-sums` checks it against run rel11's
checksums), and `signoff run signoff/jaluit_eq.toml` signs it off. From its
own commit, `git checkout a00e8fc && make -j2 signoff`.

## Open items

The functional ECO of release 1.2 (`make signoff-eco`) is not signed off.
In run ecofix8 it keeps every released cell in place and size and passes
`frozen` (pins, pin order, outline and placement), `equiv`, `rtl`,
`routing`, `lvs`, `electrical` and the rest, but misses setup by -1.138
ns at slow in the pilot angle unit (signoff/pending). The new cells find
free sites only far from their logic in a spine whose released cells cover
71% of its sites (doc/eco.rst, Why the ECO does not fit the spine, with
runs/jaluit_eq_eco_placement.png and runs/jaluit_eq_eco_density.png). The
attempts went from -12.3 ns to -1.138 ns, and two more starting places
made it worse or could not be legalized (runs/README.rst, ECO trials).
Release 1.2 is therefore the fallback, which keeps the released pins, pin
order and outline but not the placement and clock tree of the top's own
cells.

Weaknesses that remain:

- The fallback's top meets setup by 0.104 ns and hold by 0.108 ns, the
  slice by 0.083 ns and 0.068 ns; the timing ECO stage closes the fallback
  from -0.883 ns at global route and the slice from about -0.3 ns, so small
  changes upstream can reopen them.
- The top's flow counts the slice budgets from the clock pin's late arrival,
  a little tighter than flat timing, which counts from each instance's mean
  register arrival (doc/constraints.rst, Budgets in the top's flow).
- One mutant survives in each level's draw (doc/verification.rst), and
  neither can change an output.
- The netlist diff of the ECO matches nets by random patterns where their
  structure differs, only between nets that read the same leaves; only
  sign-off's `equiv` proves the result (doc/design_review.rst, R4).
- The top's Liberty counts the slice view's own driver on `scan_en` again,
  0.147 ns pessimistic at slow against flat timing, within the correlation's
  accepted cause (doc/integration.rst, Top abstract).
