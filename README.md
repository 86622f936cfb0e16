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

The picture is the top's GDS from run `rel3` (runs/README.rst, Fifth pass):
the four slices in two rows with their stacked SRAMs (yellow) at the
outer ends, and the top's own logic in the spine between them. The slice's
own picture (runs/tap_slice_routed.png) comes from the same run.

**Status: not signed off.** Release 1.0 (doc/release.rst) comes from one
`make -j2 signoff` run from a clean checkout (run `release`, commit 12689c3).
Both levels reach GDS. The slice ends SIGNOFF OPEN on setup (-0.730 ns, 5
endpoints) and two electrical items, and the top ends SIGNOFF OPEN on setup
(-0.326 ns, 1 endpoint) and on `levels`, which waits for the slice. Every
other sign-off check of both levels passes. The project's own flat timing
and the slice's four-state reset run have misses (table below). Every open
item stands in `signoff/pending` with its figure.

The scripts have changed since release 1.0 (runs/README.rst, Fifth pass). The
slice now ends SIGNOFF FAIL in run `rel3` at commit 04c9299: setup -0.399 ns
(29 endpoints), port skew of registers that the ECO clocked later (clocks),
and one SRAM address input's slew at the typical and fast corners. Its fanout,
capacitance, constraints and slow-corner slew items pass. The top stopped at
its power grid stage on that slice's abstract (PSM-0069); with the channel
straps centred (commit a06389d) it was built on the same abstract and misses
setup by 0.146 ns on one endpoint, SIGNOFF OPEN on slack and levels, with
every other item passing. In flat timing of that build every functional
slice port is within its budget in every instance and the slices are within
0.13 ns of the top's registers. The table gives the release 1.0 figures, and
those of run `rel3` where marked.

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
| Setup, slow corner, slice | 0 ns | -0.730 ns (5 of 1,738 endpoints, TNS -2.09 ns); run `rel3`: -0.399 ns (29 endpoints, TNS -2.33 ns) | `signoff run`, slice |
| Setup, slow corner, top | 0 ns | -0.326 ns (1 of 6,062 endpoints); run `rel3`: -0.146 ns (1 endpoint) | `signoff run`, top, slice by its views |
| Hold, every corner | 0 ns | passes at both levels (flow's final stage: slice +0.059 ns, top +0.044 ns at fast); run `rel3`: top passes (+0.083 ns), slice passes | `signoff run` |
| Electrical (slew, capacitance, fanout) | clean | slice: fanout 16 at two clock-branch roots, one SRAM input at 0.629 ns slew; top clean. Run `rel3`: slice fanout and capacitance clean, `B_ADDR[7]` of the lower SRAM at 0.517 ns (typical, limit 0.476) and 0.458 ns (fast, limit 0.38) | `signoff run` |
| Flat timing, both levels | 0 ns | setup -0.711 ns (inside `u_slice1`, the slice's own miss), hold -0.005 ns at a partial-sum bit of `u_slice2`, fast corner; run `rel3`: setup -0.399 ns (the slice's own miss), hold passes | `make flat-timing` |
| Slice ports within budget | every port, every instance | misses at slow: `cfg_delay_i`, `cfg_hold_i` of `u_slice1` and `err_real_i`, `err_imag_i` of `u_slice3`, up to 0.409 ns, each with positive flat slack; at fast 42 partial-sum bits of `u_slice0` and `u_slice2` up to 0.134 ns under the hold budget; `scan_en` in shift 6.1 to 24.2 ns against 4.0 ns, flat slack at least 8.8 ns. Run `rel3`: every functional port within budget at both corners; `scan_en` in shift 4.6 to 19.3 ns against 4.0 ns, flat slack at least 13.8 ns (runs/flat_ports.txt) | `make flat-timing` |
| Slice utilization | 54% at freeze | 54% of the scanned netlist, 66.1% of the final layout | `make targets`, `make growth-slice` |
| Spine utilization | 58% at freeze | 57.6% of the scanned netlist, 68.7% of the final layout | `make targets` |
| Outline | about 2:1 | 2510 x 1274 um, 1.97:1 | top floorplan stage, final GDS |
| Channels between slices | at most 30 um | 29.60 um | `make targets` |
| Clock across levels | slices within the top's skew | slices' registers 0.33 to 0.41 ns before the top's at slow, 0.12 to 0.21 ns at fast; run `rel3`: 0.05 to 0.13 ns after them at slow, 0.03 to 0.08 ns at fast | `make flat-timing`, `make targets` |
| Static IR drop | 3%, 1.5% per level | slice 0.79%, top 0.19%, 0.99% together; run `rel3`: 1.00% and 0.16%, 1.16% together | `signoff run` |
| Full scan | every flop, 20 chains | slice 824 of 824 flops flushed; top 6,102 of 6,102 on the release netlists with the delayed scan flop model (6,050 in the release run, a zero-delay race of the simulation) | `make scan-sim-slice`, `make scan-sim-top` |
| No unknown control output after reset | both levels | top passes (9,856 output bits checked, none unknown); slice fails, `scan_out[1]` unknown in cycle 16 | `make xsim-slice`, `make xsim-top` |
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

- Slice setup, -0.399 ns in run `rel3` (-0.730 ns in the release run): the
  filter's product sums take 6.6 ns of multiply and add in one cycle. The ECO
  sizes drivers, then clocks registers whose outputs have slack later (useful
  skew), in two passes with a full reroute each. Run `rel2` reached -0.070 ns
  that way but broke the port skew limits, and with the limits in place the
  second pass started 0.42 ns worse than the first had estimated, because the
  delayed clocks were timed on nets without wires.
- Slice clocks: the ECO's delayed registers break sign-off's port skew
  (0.5 ns from the mean for the 529 port registers of the functional mode,
  1.2 ns for every chain register in shift mode). The ECO caps at 0.85 ns on
  estimates and does not know which registers are port registers.
- Slice electrical: one SRAM address input over the SRAM's slew limit at the
  typical and fast corners, which the ECO does not check.
- Top setup, -0.146 ns on one endpoint in run `rel3` (-0.326 ns in the
  release run), from vectoring stage 4 into stage 5.
- Clock across levels: in the release run's flat timing the slices'
  registers sit 0.33 to 0.41 ns before the top's at slow. The difference was
  traced to a driving cell on the slice's clock pin in its views (0.30 ns) and
  to the top reading the pin's late arrival against midway means (0.09 ns).
  The views and the top's clock stages are changed. In run `rel3` the top's
  tree stage put every slice within 0.06 ns of the spine without delay
  buffers; after routing the slices sat up to 0.48 ns early again, which the
  first ECO pass corrected on its estimates. Flat timing of that build puts
  them 0.05 to 0.13 ns after the top's registers at slow.
- Port budgets: in run `rel3` every functional slice port meets its budget
  in every instance at both corners. The top delivers `scan_en` in shift mode
  4.6 to 19.3 ns after the clock against the slice's 4.0 ns budget, because
  the flow times the scan enable for hold only.
- The slice's four-state reset run fails: `scan_out[1]` is unknown in cycle
  16 (`make xsim-slice`). Chain 1 ends on the store's read register, which
  reads an SRAM word written from chain history that reset leaves unknown. RTL
  simulation shows the same unknown, so this is not a simulation race.
- The spine's registers sat 3.4 ns behind the clock pin in the release run,
  because the top's tree builder balances each slice pin to the latest
  register in the slice view. The views now carry the mean latency, and the
  spine's registers sit at 2.99 ns in run `rel3`.
- The ECO stage sizes drivers itself, because the resizer stops on the
  routed database (RSZ-0074, EST-0104); it buffers heavily loaded register
  outputs but not long wires.
- One mutant survives in each level's draw (doc/verification.rst), and
  neither can change an output. Sign-off's mutant check passes at both
  levels, with 29 of 30 and 20 of 20 caught in each.
- Pilot phase estimation uses only the error lane of each pilot word, which
  limits the phase accuracy at 64APSK (doc/verification.rst).
