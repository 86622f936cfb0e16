# Jaluit-EQ

Jaluit-EQ is the adaptive equalizer of a wideband satellite demodulator, in
IHP SG13G2 at 137.5 MHz. Each clock it takes four T/2-spaced complex samples
(two symbols) from the front end, filters them with a 12-tap fractionally
spaced equalizer, removes the carrier phase with a pilot-aided estimator,
decides the 32APSK or 64APSK point and feeds the error back, so it delivers
two 10-bit complex symbols per clock (275 Msym/s). The design has four
hardened tap-slice partitions (`tap_slice`, two 256x32 two-port SRAMs each)
and the top (`jaluit_eq`) that sums, derotates, slices and forms the error.

![Placed top level](runs/jaluit_eq_placed.png)

The picture shows the placed top level (run `top-halfsum-290`): the four
slices as grey blocks in two rows, the top's own cells in the spine between
them, and the clock and scan feeds in the channels.

**Status: not signed off.** The design is at the trial-netlist stage. The RTL
passes its testbench, coverage and mutants, and both levels are placed, but
no clock tree, detailed routing, GDS or full `signoff run` exists yet.

## Targets and results

Figures come from the runs `slice-hier-480` and `top-halfsum-290` recorded
in `runs/README.rst`, both made on the tree of commit d11b834, whose RTL,
constraints and flow are unchanged since, and from `signoff run --only` on
the RTL.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | 2.0 symbols per clock | 2.000 | bench `workload` |
| Error loop | at most 16 cycles | 15 | `scripts/loop_count.py` |
| Coefficient accumulate | one cycle | one cycle | `scripts/loop_count.py` |
| Bench on RTL | all runs pass | 12 of 12 | `signoff --only bench` |
| Coverage | 90% lines and branches | passed | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 | passed, 2 survivors | `signoff --only mutants` |
| Setup, slice, slow corner | 0 ns | -0.13 ns placed, -1.30 ns at global route | `slice-hier-480` |
| Setup, top, slow corner | 0 ns | -0.245 ns placed, -1.11 ns at global route | `top-halfsum-290` |
| Hold, fast corner | 0 ns | not repaired yet (-0.27 ns slice, -1.38 ns top) | `slice-hier-480`, `top-halfsum-290` |
| Slice utilization | 54% | 54% of the scanned netlist, 62.2% placed | `slice-hier-480` |
| Spine utilization | 58% | 54.8% of the scanned netlist, 55.9% placed | `top-halfsum-290` |
| Outline | about 2:1 | 3030 x 1251 um, 2.42:1 (open) | `doc/floorplan.rst` |
| Channels between slices | at most 30 um | 30 um | `doc/floorplan.rst` |
| Full scan, slice | every flop on 4 chains | 868 of 868 flops flushed in simulation | `make scan-sim-slice` |
| Full scan, top | every own flop on 4 chains | 4 chains of 643 flops stitched, not simulated | `top-halfsum-290` |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAM and clock gate behind wrappers |
| `model/` | cycle-exact reference model (Python) |
| `tb/`, `tests/` | self-checking testbench, case generator and generated cases |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | Yosys and OpenROAD stages with one checkpoint each |
| `scripts/` | loop count, floorplan check, layout pictures, landing checks |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, floorplan, constraints, verification, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The installed `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts. Building needs Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout's Python module (for pictures) and
Python 3, all as installed on the project's machines, with the IHP SG13G2
kit in `$PDK_ROOT` and the OpenROAD flow scripts' platform files in
`$FLOW_HOME`.

## Commands

The test command, which CI runs:

    make ci

It runs, and counts, the function checks of both levels
(`signoff run --only lock,design,bench,coverage,mutants`), the loop count,
the slice flow through placement with its floorplan check and scan shift
simulation, `signoff run
--early` on the placed slice and on the synthesized top, and the slice
abstract that the top reads.

Other targets: `make grt-slice`, `make place-top`, `make grt-top`,
`make check-top`, `make pictures`, and `python3 tests/gen_cases.py --jobs 3`
to regenerate the bench cases from the model. `build/` holds every result
and can be deleted at any time.

## Open items

- Clock trees, hold repair, detailed routing, antennas, grid analysis, GDS,
  hand-off views and the full `signoff run` at both levels are not built yet.
- Setup is met within 2% (slice) and 4% (top) of the period at placement,
  but not at global route (runs/README.rst).
- The die is 2.42:1, above "about 2:1", because the SRAMs had to move side by
  side to route (doc/floorplan.rst, doc/design_review.rst T1).
- Each slice has about 24,000 logic cells and the top about 38,000, against
  estimates of 18,000 and 15,000.
- Flat timing across both levels, the four-state simulation of the final
  netlist and the scan shift simulation of the top are not written yet. The
  slice's scan shift simulation passes (868 of 868 flops).
- Two mutants survive: an inverted reset value of the store's read address,
  which the fill counter masks, and one bit of a margin whose comparison with
  zero reads only the sign. Neither can change an output.
- Pilot phase estimation uses only the error lane of each pilot word, which
  limits the phase accuracy at 64APSK (doc/verification.rst).
