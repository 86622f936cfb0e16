Jaluit-EQ release 1.0
=====================

Release 1.0 delivers Jaluit-EQ as the hard block ``jaluit_eq`` with its four
``tap_slice`` partitions, in IHP SG13G2 at 137.5 MHz, with the views that the
Jaluit-EQ integration guide describes. This page records what the release is
built from and how far it is signed off.

Release 1.0 is not signed off. Both levels reach GDS, and each ends SIGNOFF
OPEN on setup: the slice by 0.730 ns on five endpoints, with two electrical
items, and the top by 0.326 ns on one endpoint, with ``levels``, which waits
for the slice. The release goes ahead from these databases, as the hand-off
allows, and names every open item below. A later build, run rel8 in the run
records (commit 6aede47), passes sign-off at both levels with one flat port
budget missed; it has not been made a release.

The release is made by one ``make -j2 signoff`` run from a clean checkout
(run ``release`` in the run records), followed by ``make handoff`` on the same
build folder.

Commit
------

.. list-table::
   :header-rows: 1

   * - Item
     - Commit
   * - Release commit: scripts, constraints and RTL of every database of the run
     - 12689c3
   * - Commit at the start of the run, in a clean checkout with an empty build folder
     - 6d6ffd9
   * - RTL of the slice (frozen)
     - 1dcabaf
   * - RTL of the top (vectoring iteration 4 in stage 5, after the freeze)
     - 2f1e064

The run was restarted twice in the same checkout, between stages, on later
commits: before the slice's ECO stage (135da89, the stage reroutes every net)
and before the slice's final stage (12689c3, both sign-off runs side by side
and recorded). Stages whose inputs had not changed were kept by their content
stamps, and no script of a kept stage changed, so every database is the one
that 12689c3 builds from a clean checkout at 8 threads.

Sign-off run
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tap_slice``
     - ``jaluit_eq``
   * - Setup WNS, slow corner, mission mode
     - -0.730 ns (5 of 1,738 endpoints, TNS -2.09 ns)
     - -0.326 ns (1 of 6,062 endpoints)
   * - Hold, fast corner
     - passes
     - passes
   * - Static IR drop, worst rail
     - 0.79% (VDD, 9.51 mV)
     - 0.19% (VDD), 0.99% with a slice
   * - Power, typical corner, ``workload``
     - 45.5 mW
     - 240.5 mW, slices included
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Die
     - 1240 x 480 um
     - 2510 x 1274 um
   * - Flat timing (``make flat-timing``)
     - setup -0.711 ns, hold -0.005 ns (top with its four slices)
     -

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Checks open
   * - ``tap_slice``
     - SIGNOFF OPEN
     - 27
     - slack, electrical
   * - ``jaluit_eq``
     - SIGNOFF OPEN
     - 28
     - slack, levels

The top's ``levels`` check passes only once the slice's own run passes.

Release runs
------------

``signoff run --release`` applies the release bars, under which every open
item fails. It was run on each level from the release checkout after
``make signoff``, with a folder of its own. Both runs fail, on the items that the
sign-off run left open. The lines below are the runs' check lines, cut at 230
characters; the bracketed reasons are the pending list as the checkout held
it during the run.

``tap_slice``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 10 s
    PASS  equiv        6 of 6 items passed, 27 s
    PASS  placement    3 of 3 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 54 s
    PASS  routing      6 of 6 items passed, 136 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  bench        15 of 15 items passed, 142 s
    PASS  lvs          10 of 10 items passed, 153 s
    PASS  power        3 of 3 items passed, 160 s
    PASS  crossings    4 of 4 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 194 s
    PASS  corners      12 of 12 items passed, 194 s
    FAIL  electrical   11 of 19 items passed, 194 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_store/u_sram_high/u_macro/A_DIN[23] 0.6286 ns (at most 0.5952) [open: the slice port buffers (237 at the tree stage, run slice-third) are not yet on a routed slice, so t
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_update/coefficient_clk/X 16 (at most 8), clkbuf_0_u_update/shift_clk/X 16 (at most 8) [open: the slice port buffers (237 at the tree stage, run slice-third) a
            fail fanout/func/typ_1p20V_25C: 2 pins over; worst clkbuf_0_u_update/coefficient_clk/X 16 (at most 8), clkbuf_0_u_update/shift_clk/X 16 (at most 8) [open: the slice port buffers (237 at the tree stage, run slice-third) are
            fail fanout/func/fast_1p32V_m40C: 2 pins over; worst clkbuf_0_u_update/coefficient_clk/X 16 (at most 8), clkbuf_0_u_update/shift_clk/X 16 (at most 8) [open: the slice port buffers (237 at the tree stage, run slice-third) a
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_store/u_sram_high/u_macro/A_DIN[23] 0.6286 ns (at most 0.5952) [open: the slice port buffers (237 at the tree stage, run slice-third) are not yet on a routed slice, so
            fail fanout/shift/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_update/coefficient_clk/X 16 (at most 8), clkbuf_0_u_update/shift_clk/X 16 (at most 8) [open: the slice port buffers (237 at the tree stage, run slice-third)
            fail fanout/shift/typ_1p20V_25C: 2 pins over; worst clkbuf_0_u_update/coefficient_clk/X 16 (at most 8), clkbuf_0_u_update/shift_clk/X 16 (at most 8) [open: the slice port buffers (237 at the tree stage, run slice-third) ar
            fail fanout/shift/fast_1p32V_m40C: 2 pins over; worst clkbuf_0_u_update/coefficient_clk/X 16 (at most 8), clkbuf_0_u_update/shift_clk/X 16 (at most 8) [open: the slice port buffers (237 at the tree stage, run slice-third)
    FAIL  slack        29 of 30 items passed, 194 s
            fail setup/func/slow_1p08V_125C: -0.73047 ns (at least 0), _17757_/Q to _27103_/D; 5 of 1738 endpoints miss, by 2.094 ns in all [open: the two-tap slice with its stacked SRAMs has not reached sign-off; at global route it r
    PASS  macros       7 of 7 items passed, 226 s
    PASS  clocks       10 of 10 items passed, 232 s
    PASS  constrained  19 of 19 items passed, 232 s
    PASS  exceptions   3 of 3 items passed, 232 s
    PASS  sdc          20 of 20 items passed, 232 s
    PASS  ir           2 of 2 items passed, 248 s
    PASS  gatesim      24 of 24 items passed, 253 s
    PASS  drc          3 of 3 items passed, 262 s
    PASS  mutants      2 of 2 items passed, 270 s
    PASS  rtl          7 of 7 items passed, 371 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF FAIL tap_slice (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults

``jaluit_eq``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  crossings    4 of 4 items passed, 150 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  macros       7 of 7 items passed, 161 s
    PASS  placement    3 of 3 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  power        3 of 3 items passed, 193 s
    PASS  parasitics   3 of 3 items passed, 212 s
    PASS  electrical   19 of 19 items passed, 213 s
    FAIL  slack        29 of 30 items passed, 213 s
            fail setup/func/slow_1p08V_125C: -0.32639 ns (at least 0), u_loop/u_vectoring/early_imag[11]$_DFF_P_/Q to u_loop/u_vectoring/g_iteration[4].g_step.entry_imag[8]$_DFF_P_/D; 1 of 6062 endpoints miss, by 0.3264 ns in all [ope
    PASS  corners      12 of 12 items passed, 213 s
    PASS  antenna      1 of 1 items passed, 223 s
    PASS  routing      6 of 6 items passed, 322 s
    PASS  lvs          10 of 10 items passed, 492 s
    PASS  bench        15 of 15 items passed, 511 s
    PASS  exceptions   3 of 3 items passed, 556 s
    PASS  clocks       10 of 10 items passed, 556 s
    PASS  constrained  19 of 19 items passed, 556 s
    PASS  sdc          20 of 20 items passed, 556 s
    PASS  ir           2 of 2 items passed, 674 s
    PASS  drc          3 of 3 items passed, 695 s
    PASS  gatesim      24 of 24 items passed, 714 s
    PASS  rtl          7 of 7 items passed, 829 s
    PASS  mutants      2 of 2 items passed, 880 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail tap_slice: build/signoff/tap_slice/report.json says OPEN [open: the slice's run has not passed, so the top cannot pass this check]
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF FAIL jaluit_eq (not signed off): 29 passed; failed: slack, levels; not applicable: frozen, rebuilt, faults

Open items
----------

Each item stands in the pending list of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Slice setup
     - -0.730 ns at slow, 5 of 1,738 endpoints, TNS -2.09 ns
     - The filter's product sums take 6.6 ns of multiply and add in one
       cycle, from the window registers behind the hold gate, and are
       captured 0.13 ns before they launch.
   * - Slice electrical
     - fanout 16 against 8 at the root buffers of the gated coefficient and
       shift branches; 0.629 ns slew against 0.595 ns at ``A_DIN[23]`` of
       the lower SRAM, slow corner
     - The tree builder's root buffers of two gated branches, and one data
       net that the ECO's reroute lengthened.
   * - Top setup
     - -0.326 ns at slow, 1 endpoint
     - The sign that turns vectoring iteration 2 drives every operand of
       stage 4; the ECO's reroute took this path from -0.047 ns.
   * - Levels
     - the slice's run is OPEN
     - follows from the slice
   * - Flat timing and port budgets
     - flat setup -0.711 ns inside ``u_slice1``, flat hold -0.005 ns at a
       partial-sum bit of ``u_slice2``; four input groups over their setup
       budgets by up to 0.409 ns, partial sums of two slices up to 0.134 ns
       under the hold budget, ``scan_en`` in shift at 6.1 to 24.2 ns against
       4.0 ns
     - The slice's own miss; the slices' registers sit 0.33 to 0.41 ns before
       the top's at slow; the budgets were not derived again for this
       floorplan, and the flow times the scan enable for hold only.
   * - Scan shift simulation of the top
     - 6,050 of 6,102 scan flops flushed
     - Two of each slice's chains come out short in the top only; not traced.
   * - Four-state reset run of the slice
     - ``scan_out[1]`` unknown from cycle 16
     - A zero-delay race of the SRAM clock behind the tree's delay buffers in
       the netlist simulation, traced earlier and not fixed.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` with a
``SHA256SUMS`` file, from the release run's build folder.

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
     - SHA-256, first 12 digits
   * - ``jaluit_eq.gds``
     - 62,324,932
     - 60142755cb06
   * - ``jaluit_eq.v``
     - 6,515,264
     - 2a0193beba73
   * - ``jaluit_eq_pg.v``
     - 9,318,662
     - 0f5a3dd924b8
   * - ``jaluit_eq_slow.spef``
     - 35,148,931
     - ce8b6b1fd338
   * - ``jaluit_eq_fast.spef``
     - 35,148,931
     - cdbcef6665b9
   * - ``tap_slice.gds``
     - 22,195,550
     - 309f83351054
   * - ``tap_slice.v``
     - 3,081,771
     - 655ac78f0419
   * - ``tap_slice_pg.v``
     - 4,476,067
     - 77a0c9eb32e0
   * - ``tap_slice_slow.spef``
     - 18,983,900
     - bee24bb2512a
   * - ``tap_slice_fast.spef``
     - 18,983,900
     - 8d2e48d69c7e
   * - ``tap_slice.lef``
     - 79,387
     - f736de01657f
   * - ``tap_slice_slow.lib``
     - 200,414
     - c5459f150522
   * - ``tap_slice_typ.lib``
     - 200,412
     - 5f922c1e0750
   * - ``tap_slice_fast.lib``
     - 200,418
     - 0061c6a3dd96
   * - ``jaluit_eq.func.sdc``
     - 813
     - 7b9c5a450970
   * - ``jaluit_eq.shift.sdc``
     - 911
     - 3496acf1f199
   * - ``jaluit_eq.interface.sdc``
     - 1,052
     - f0557827678c
   * - ``tap_slice.func.sdc``
     - 813
     - 66ca9180b75e
   * - ``tap_slice.shift.sdc``
     - 913
     - 4532e2314cbc
   * - ``tap_slice.interface.sdc``
     - 1,425
     - 983d7ef1ad36

``make handoff-check`` passed on these views: every view present, the top's GDS
holding four slices and eight SRAMs, the LEF with pin layers and both SPEF
files with their unit lines.

The project's own checks of the same build: ``make targets`` met 10 of 10,
``make scan-sim-slice`` flushed 824 of 824 flops and ``make xsim-top`` passed;
``make scan-sim-top`` flushed 6,050 of 6,102 flops and ``make xsim-slice``
failed, both listed above and in the pending list.
