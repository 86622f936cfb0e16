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

The picture is the top's GDS from the release run (runs/README.rst, Fourth
pass): the four slices in two rows with their stacked SRAMs (yellow) at the
outer ends, and the top's own logic in the spine between them.

**Status: not signed off.** Release 1.0 (doc/release.rst) comes from one
`make -j2 signoff` run from a clean checkout (run `release`, commit 12689c3).
Both levels reach GDS. The slice ends SIGNOFF OPEN on setup (-0.730 ns, 5
endpoints) and two electrical items, and the top ends SIGNOFF OPEN on setup
(-0.326 ns, 1 endpoint) and on `levels`, which waits for the slice. Every
other check of both levels passes. Every open item stands in
`signoff/pending` with its figure and cause.

## Targets and results

All layout figures come from the release run: `make -j2 signoff` from a clean
checkout, sign-off of each level by `signoff run`, then `make flat-timing`,
the netlist simulations and `make targets` on the same databases.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | 2.0 symbols per clock | 2.000 | bench `workload` |
| Error loop | at most 16 cycles | 16 | `scripts/loop_count.py` |
| Coefficient accumulate | one cycle | one cycle | `scripts/loop_count.py` |
| Bench, coverage, mutants | pass | pass at both levels | `signoff run` |
| Setup, slow corner, slice | 0 ns | -0.730 ns (5 of 1,738 endpoints, TNS -2.09 ns) | `signoff run`, slice |
| Setup, slow corner, top | 0 ns | -0.326 ns (1 of 6,062 endpoints) | `signoff run`, top, slice by its views |
| Hold, fast corner | 0 ns | slice +0.059 ns, top +0.044 ns (flow's final timing) | `signoff run` passes hold at both levels |
| Electrical (slew, capacitance, fanout) | clean | slice: fanout 16 at two clock-branch roots, one SRAM input at 0.629 ns slew; top clean | `signoff run` |
| Flat timing, both levels | 0 ns | FLAT_RESULT | `make flat-timing` |
| Slice ports within budget | every port, every instance | PORT_RESULT | `make flat-timing` |
| Slice utilization | 54% at freeze | 54% of the scanned netlist, 66.1% of the final layout | `make targets`, `make growth-slice` |
| Spine utilization | 58% at freeze | 57.6% of the scanned netlist | top floorplan stage |
| Outline | about 2:1 | 2510 x 1274 um, 1.97:1 | top floorplan stage, final GDS |
| Channels between slices | at most 30 um | 29.76 um | `make targets` |
| Clock across levels | slices within the top's skew | slice registers within 0.022 ns of the spine's mean at slow after the ECO's balance (estimates for the new buffers) | top ECO stage |
| Static IR drop | 3%, 1.5% per level | IR_RESULT | `signoff run` |
| Full scan | every flop, 20 chains | SCAN_RESULT | `make scan-sim-top` |
| No unknown control output after reset | both levels | XSIM_RESULT | `make xsim-slice`, `make xsim-top` |
| DRC, LVS | clean | DRC_RESULT | `signoff run` |
| Antennas | clean | both levels clean at sign-off | `signoff run` |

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
simulation, `signoff run --early` on the placed slice and on the synthesized
top, and the slice abstract that the top reads.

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
the timing ECO stage on a routed database, which the final stage reads.

## Open items

- Slice setup, -0.730 ns: the filter's product sums from the window registers
  behind the hold gate take 6.6 ns of multiply and add in one cycle, and the
  capturing registers are clocked 0.13 ns before the launching ones. The
  flow's own ECO sizing brought the routed slice from -1.584 to -0.828 ns
  before its reroute.
- Top setup, -0.326 ns on one endpoint: the sign of `early_imag`, which
  turns vectoring iteration 2, drives every operand of stage 4, and the
  ECO's full reroute lengthened it (-0.047 ns before the ECO).
- Slice electrical: the root buffers of the gated coefficient and shift
  clock branches drive 16 loads against a limit of 8, and one SRAM data
  input (`A_DIN[23]` of the lower SRAM) sees 0.629 ns of slew against 0.595 ns.
- The spine's registers sit 3.4 ns behind the clock pin, because the tree
  builder puts 17 delay buffers at the root of the register tree; the cause
  is not traced.
- The ECO stage sizes drivers itself, because the resizer stops on the
  routed database (RSZ-0074, EST-0104); it does not buffer long wires.
- One slice mutant of the release run's draw survives: the reset of the
  update stage's product valid held inactive (`rtl/slice_update.sv` line 141).
  No bench run yet holds a product valid across a reset. Sign-off's mutant
  check passes with it.
- Pilot phase estimation uses only the error lane of each pilot word, which
  limits the phase accuracy at 64APSK (doc/verification.rst).
