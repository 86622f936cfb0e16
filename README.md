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
own picture (runs/tap_slice_routed.png) comes from run `rel4` (Sixth pass),
whose top did not reach GDS.

**Status: not signed off.** Release 1.0 (doc/release.rst) comes from one
`make -j2 signoff` run from a clean checkout (run `release`, commit 12689c3).
Both levels reach GDS. The slice ends SIGNOFF OPEN on setup (-0.730 ns, 5
endpoints) and two electrical items, and the top ends SIGNOFF OPEN on setup
(-0.326 ns, 1 endpoint) and on `levels`, which waits for the slice. Every
other sign-off check of both levels passes. Every open item stands in
`signoff/pending` with its figure.

The latest full build is run `rel4` (runs/README.rst, Sixth pass), every
database built by the scripts of commit fc0da8c from a clean checkout. The
slice ends SIGNOFF OPEN (27 passed; open: slack, electrical): it passes every clock item (port skew 0.449 of 0.5 ns in mission mode),
its SRAM inputs' slew at every corner and its constraints, and misses setup
by 0.321 ns on 19 endpoints and 300 fF by 61.6 fF at one register output.
The top of `rel4` met setup and hold after its first ECO pass
(+0.094 ns on the flow's extraction), then its second pass stopped on
DPL-0036 (two cells unplaced around the locked ones), so `rel4` has no top
GDS. In a trial on a copy of that build with the legalization fallback of
commit 60d6ddf (runs/README.rst, `top-fallback`), the top passed every
timing item at sign-off (+0.170 ns setup) with DRC, LVS, IR, clocks and
electrical, and failed one antenna net at `scan_in[1]`; that trial is not a
release. The table gives the release 1.0 figures, and those of runs `rel3`
and `rel4` where marked.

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
| Setup, slow corner, slice | 0 ns | -0.730 ns (5 of 1,738 endpoints, TNS -2.09 ns); run `rel3`: -0.399 ns (29 endpoints, TNS -2.33 ns); run `rel4`: -0.321 ns (19 endpoints, TNS -3.31 ns) and one output at -0.061 ns | `signoff run`, slice |
| Setup, slow corner, top | 0 ns | -0.326 ns (1 of 6,062 endpoints); run `rel3`: -0.146 ns (1 endpoint); run `rel4`: +0.094 ns after the first ECO pass (flow's extraction), no sign-off: the second pass stopped (DPL-0036); trial `top-fallback` (not a release): +0.170 ns at sign-off | `signoff run`, top, slice by its views |
| Hold, every corner | 0 ns | passes at both levels (flow's final stage: slice +0.059 ns, top +0.044 ns at fast); run `rel3`: top passes (+0.083 ns), slice passes; run `rel4`: slice passes (+0.091 ns at fast) | `signoff run` |
| Electrical (slew, capacitance, fanout) | clean | slice: fanout 16 at two clock-branch roots, one SRAM input at 0.629 ns slew; top clean. Run `rel3`: slice fanout and capacitance clean, `B_ADDR[7]` of the lower SRAM at 0.517 ns (typical, limit 0.476) and 0.458 ns (fast, limit 0.38). Run `rel4`: slice slew and fanout clean at every corner, one window register's output at 361.6 fF (limit 300) | `signoff run` |
| Flat timing, both levels | 0 ns | setup -0.711 ns (inside `u_slice1`, the slice's own miss), hold -0.005 ns at a partial-sum bit of `u_slice2`, fast corner; run `rel3`: setup -0.399 ns (the slice's own miss), hold passes | `make flat-timing` |
| Slice ports within budget | every port, every instance | misses at slow: `cfg_delay_i`, `cfg_hold_i` of `u_slice1` and `err_real_i`, `err_imag_i` of `u_slice3`, up to 0.409 ns, each with positive flat slack; at fast 42 partial-sum bits of `u_slice0` and `u_slice2` up to 0.134 ns under the hold budget; `scan_en` in shift 6.1 to 24.2 ns against 4.0 ns, flat slack at least 8.8 ns. Run `rel3`: every functional port within budget at both corners; `scan_en` in shift 4.6 to 19.3 ns against 4.0 ns, flat slack at least 13.8 ns (runs/flat_ports.txt) | `make flat-timing` |
| Slice utilization | 54% at freeze | 54% of the scanned netlist, 66.1% of the final layout | `make targets`, `make growth-slice` |
| Spine utilization | 58% at freeze | 57.6% of the scanned netlist, 68.7% of the final layout | `make targets` |
| Outline | about 2:1 | 2510 x 1274 um, 1.97:1 | top floorplan stage, final GDS |
| Channels between slices | at most 30 um | 29.60 um | `make targets` |
| Clock across levels | slices within the top's skew | slices' registers 0.33 to 0.41 ns before the top's at slow, 0.12 to 0.21 ns at fast; run `rel3`: 0.05 to 0.13 ns after them at slow, 0.03 to 0.08 ns at fast | `make flat-timing`, `make targets` |
| Static IR drop | 3%, 1.5% per level | slice 0.79%, top 0.19%, 0.99% together; run `rel3`: 1.00% and 0.16%, 1.16% together; run `rel4`: slice 1.23% | `signoff run` |
| Full scan | every flop, 20 chains | slice 824 of 824 flops flushed (runs `release`, `rel3`, `rel4`); top 6,102 of 6,102 on the release netlists with the delayed scan flop model (6,050 in the release run, a zero-delay race of the simulation) and in run `rel3` | `make scan-sim-slice`, `make scan-sim-top` |
| No unknown control output after reset | both levels | top passes (9,856 output bits checked, none unknown); slice fails, `scan_out[1]` unknown in cycle 16 (runs `rel3`, `rel4`) | `make xsim-slice`, `make xsim-top` |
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

- Slice setup, -0.321 ns on 19 endpoints in run `rel4` (-0.399 ns in `rel3`,
  -0.730 ns in the release run). The worst is a reset path that the ECO's
  side-load step put behind a buffer of size 2, which drove 0.46 pF after the
  reroute; the rest are the filter's tap products (a complex multiply and add,
  7.7 ns of logic in one cycle) whose capture registers are at the port skew
  limit. The ECO now sizes side-load buffers by their loads' spread (commit
  60d6ddf, not yet built in a release); the products need an RTL balance of
  the product stage, for example the four real products registered and the
  complex sums moved into the partial-sum stage, at the same latency.
- Slice electrical: one window register's output at 361.6 fF in run `rel4`
  (limit 300 fF), after the reroute; the ECO now buffers register outputs
  from 200 fF (commit 60d6ddf, not yet built in a release).
- Top: run `rel4` met setup and hold after the first ECO pass (+0.094 ns on
  the flow's extraction), then its second pass stopped on DPL-0036 with two
  cells unplaced, so the top of `rel4` has no GDS and no sign-off run. The
  ECO now legalizes every cell when the locked legalization fails (commit
  60d6ddf).
  In the trial `top-fallback` on a copy of that build the top passed every
  timing item at sign-off (+0.170 ns) and failed one antenna net, the input
  `scan_in[1]` on Metal2, which the ECO's three antenna rounds left over
  and passed on; the ECO now runs up to five rounds and prints what is left
  (not yet built in a release).
- Clock across levels: after routing the slices' registers sit up to 0.50 ns
  before the spine's again (runs `rel3` and `rel4`), which the first ECO pass
  corrects with delay buffers at the slice pins; flat timing of run `rel3`
  puts them 0.05 to 0.13 ns after the top's registers at slow.
- Port budgets: in run `rel3` every functional slice port meets its budget
  in every instance at both corners. The scan enable in shift mode now has a
  budget of its own at the slice (24 of the 40 ns, doc/constraints.rst),
  which the top's 4.6 to 19.3 ns of run `rel3` meets; no flat run has read it
  yet, since run `rel4`'s top did not finish.
- The slice's four-state reset run fails: `scan_out[1]` is unknown in cycle
  16 (`make xsim-slice`). Chain 1 ends on the store's read register, which
  reads an SRAM word written from chain history that reset leaves unknown. RTL
  simulation shows the same unknown, so this is not a simulation race.
- One mutant survives in each level's draw (doc/verification.rst), and
  neither can change an output. Sign-off's mutant check passes at both
  levels, with 29 of 30 and 20 of 20 caught in each.
- Pilot phase estimation uses only the error lane of each pilot word, which
  limits the phase accuracy at 64APSK (doc/verification.rst).
