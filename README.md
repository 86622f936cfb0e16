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

The picture is the top's GDS (run `top-incremental` in runs/README.rst): the
four slices in two rows with their SRAMs (yellow) along the outer edges, and
the top's own logic in the spine between them.

**Status: not signed off.** The slice now has two taps (nearest the planned
18,000 cells, 16,642 measured), its SRAMs are stacked at the chain-input end
for a die of about 2:1 (2510 x 1274 um at the floorplan stage), and the
slowest stages of both levels were repipelined. This design has been run
through global routing of the slice and the floorplan of the top, not yet to
GDS, so the layout figures in the table below are still those of the
three-tap second pass. Every open item stands in `signoff/pending` with its
figure.

## Targets and results

The layout figures come from the runs `slice-incremental` and
`top-incremental` (runs/README.rst), built by `make` from commit f2bd646 on
the RTL of commit d11b834, and from full `signoff run`s of both levels on
them. Flat timing and the other own checks were run on the same databases.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | 2.0 symbols per clock | 2.000 | bench `workload` |
| Error loop | at most 16 cycles | 16 | `scripts/loop_count.py` |
| Coefficient accumulate | one cycle | one cycle | `scripts/loop_count.py` |
| Bench, coverage, mutants | pass | pass at both levels | `signoff run` |
| Setup, slow corner, slice | 0 ns | -0.959 ns (152 endpoints) | `signoff run`, slice |
| Setup, slow corner, top | 0 ns | -1.562 ns (28 endpoints) | `signoff run`, top, slice by its views |
| Hold, fast corner | 0 ns | slice +0.035 ns, top +0.037 ns | `signoff run` |
| Flat timing, both levels | 0 ns | setup -1.562 ns, hold +0.016 ns | `make flat-timing` |
| Slice ports within budget | every port, every instance | 4 port groups over by 0.03 to 0.42 ns, all with positive flat slack | `make flat-timing` |
| Slice utilization | 54% at freeze | 54% of the scanned netlist, 69.5% of the final layout | `make targets` |
| Spine utilization | 58% at freeze | 57.7% of the scanned netlist, 71.2% of the final layout | `make targets` |
| Outline | about 2:1 | 2510 x 1274 um, 1.97:1 at the top's floorplan stage (run `top-third`); routed second pass 3030 x 1225 um, 2.47:1 | top floorplan log, `make targets` |
| Channels between slices | at most 30 um | 29.76 um | `make targets` |
| Clock across levels | balanced | register means 2.59 to 3.07 ns at slow, the top 0.37 to 0.48 ns after the slices | `make flat-timing` |
| Static IR drop | 3%, 1.5% per level | slice 0.12%, top 0.31%, 0.43% together | `signoff run` |
| Full scan | every flop, 20 chains | 6,059 of 6,059 flops flushed | `make scan-sim-top` |
| No unknown control output after reset | both levels | slice: `scan_out[2]` unknown; top: `sym_data_o` unknown (missed) | `make xsim-slice`, `make xsim-top` |
| DRC, LVS | clean | clean at both levels | `signoff run` |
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
the timing ECO on a routed database, which the runs so far do not use
(runs/README.rst).

## Open items

- Setup: the slice misses by 0.959 ns at sign-off in its coefficient
  accumulate, where the step register fans out to the shifters of all six
  accumulators and the accumulators' gated clock branch arrives 0.2 ns
  early. The top misses by 1.562 ns from the input unit's sample registers
  into the timing-error products (7.75 ns of logic), then in the vectoring
  iterations. Both are deeper than the flow can repair at the slow corner.
- The tree builder balances gated branches against free ones only to about
  0.2 to 0.3 ns, and after routing the top's registers sit 0.37 to 0.48 ns
  after the slices'.
- The routed slice has no port buffers (94 ports meet logic directly). The
  flow now buffers every slice port but the clock at the tree stage, but the
  first slice run with them read -5.893 ns at global route, through a string
  of 15 rebuffer cells that setup repair left on the coefficient accumulate
  (run `slice-port-buffers` in runs/README.rst).
- Four slice port groups exceed their budgets in flat timing by 0.03 to
  0.42 ns, with positive flat slack (doc/constraints.rst).
- The four-state reset runs fail on the new slice netlist (signoff/pending);
  the cause is not found.
- The die is 2.47:1, above "about 2:1", because the SRAMs had to move side by
  side to route (doc/floorplan.rst, doc/design_review.rst T1).
- Each slice had about 24,000 logic cells at TAPS = 3; at TAPS = 2 it has
  16,489 (`make synth-slice`, cells less SRAMs and the buffers that
  `flow/netlist.tcl` removes), against an estimate of 18,000. The top has about
  38,000 against 15,000. The layout figures above are those of TAPS = 3.
- At TAPS = 2 the update product stage (lane selection, complex product and
  step shift) misses setup by about 0.9 ns after placement (doc/spec.rst, RTL
  freeze).
- `flow/tap_slice/pins.tcl` places only the ports it names, and needs the new
  slice input `err_lane_i` in its error group before the slice can be placed.
- Two mutants survive: an inverted reset value of the store's read address,
  which the fill counter masks, and one bit of a margin whose comparison with
  zero reads only the sign. Neither can change an output.
- Pilot phase estimation uses only the error lane of each pilot word, which
  limits the phase accuracy at 64APSK (doc/verification.rst).
