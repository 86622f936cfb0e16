Jaluit-EQ integration
=====================

Jaluit-EQ is delivered as one hard block, ``jaluit_eq``, with four hardened
``tap_slice`` partitions and eight 256x32 two-port SRAMs inside. You place it
in the chip as a macro, feed its supplies on TopMetal2, and time it with the
netlists and SPEF of both levels. This guide gives what the chip must provide
at the block's boundary and which views you receive.

The figures come from the release run, one ``make -j2 signoff`` from a clean
checkout of commit 12689c3. This run builds both levels, signs off each level
on its final database and then runs ``make flat-timing`` on the same
databases. The outline, pins and supplies are measured on the top's final
database of that run. Every table names the run of its figures. The figures
remain provisional until both levels are signed off. The functional behaviour
of the ports is in the Jaluit-EQ interface.

Outline
-------

The outline is 2510.4 x 1273.86 um, with its origin at the lower left corner.
The GDS cell ``jaluit_eq`` has the same origin, so you place it with the
outline's corner at the chosen point. Every slice is 1240 x 480 um and
contains its two SRAMs stacked at its west end. The lower row is placed R180,
so the SRAMs of ``u_slice3`` and ``u_slice2`` lie at the east end of their
instances. The slices of each row are 29.6 um apart.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin of its outline (um)
     - Orientation
   * - ``u_slice0``
     - 0, 793.86
     - R0
   * - ``u_slice1``
     - 1269.6, 793.86
     - R0
   * - ``u_slice3``
     - 0.32, 0
     - R180
   * - ``u_slice2``
     - 1269.92, 0
     - R180

The top's own logic sits in the spine between the two rows (y 480 to 793.86).
The spine's standard-cell rows run to the west and east edges, so the wells
and implants of the cells at the row ends reach beyond the outline. In the GDS
of the release run NWell extends 0.27 um past the west edge and 0.24 um past
the east edge, and pSD 0.10 and 0.07 um. Keep the chip's own cells at the
kit's well spacing from the west and east edges to avoid a spacing error at
the boundary.

Pins
----

Every signal pin is a 0.2 um wide rectangle at the outline, 0.8 um deep. The
west and east pins alternate between Metal3 and Metal5, the south pins between
Metal2 and Metal4, starting with the first pin of each run. The order below
runs south to north on the west and east edges and west to east on the south
edge, with the lowest bit first in every bus.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins in order
     - Layers
     - Pitch (um)
     - First and last pin centre (um)
   * - West
     - ``fe_agc_level_o[9:0]``, ``fe_agc_valid_o``, ``fe_sample_i[63:0]``,
       ``fe_tag_i[1:0]``, ``fe_timing_error_o[11:0]``, ``fe_timing_valid_o``,
       ``fe_valid_i``
     - Metal3, Metal5
     - 1.26
     - y 579.60, y 693.00
   * - East
     - ``sym_data_o[39:0]``, ``sym_tag_o[1:0]``, ``sym_valid_o``
     - Metal3, Metal5
     - 2.52
     - y 582.96, y 688.80
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - Metal2, Metal4
     - 0.48
     - x 1244.64, x 1264.80

The south pins sit in the 29.6 um channel between ``u_slice3`` and
``u_slice2``. The block uses Metal1 to Metal5 for its signals and TopMetal1 and
TopMetal2 for its grid, so route nothing of the chip over it.

Supplies
--------

The block has one supply, VDD at 1.2 V nominal, and one ground, VSS. Both are
pins on TopMetal2 only: horizontal straps 5 um wide that run across the whole
width of the block.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centre of the first and last strap (um)
     - Pitch (um)
   * - VSS
     - 17
     - y 10.0, y 1219.6
     - 75.6
   * - VDD
     - 17
     - y 47.8, y 1257.4
     - 75.6

TopMetal2 is the top layer of the kit, so the chip's grid can reach the block
only where these straps end at the west and east edges. Continue them there
with TopMetal2 straps of the chip's grid at the same height and width, and
feed those from the chip's TopMetal1. Inside, the block's TopMetal2 lands on
the top's TopMetal1 straps over the spine, on one strap of each net in the
channel between the slices, and on the slices' TopMetal1 supply pins
(vertical, 4 um wide, 75.6 um pitch).

The static IR-drop budget is 3% of VDD, 1.5% for each level. Sign-off computes
the drop with ideal supplies at the block's own pins, so the drop of the chip's
grid up to the TopMetal2 straps is outside these figures and must stay within
what the chip allots.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - VDD drop
     - VSS drop
     - Run
   * - ``tap_slice``
     - 1.5%
     - 0.792% (9.51 mV)
     - 0.109% (1.30 mV)
     - release run, sign-off of ``tap_slice``
   * - ``jaluit_eq``, own logic
     - 1.5%
     - 0.194% (2.33 mV)
     - 0.145% (1.74 mV)
     - release run, sign-off of ``jaluit_eq``
   * - Both levels, worst rail
     - 3%
     - 0.986%
     - 0.254%
     - release run, sum of both levels

Clock
-----

``clk`` enters at the south pin at x 1244.64 um on Metal2. The top's tree
drives the top's own registers and the four slices' clock pins, and each slice
has its own tree behind its pin. Drive ``clk`` with the same strength as the
data inputs (``sg13g2_buf_4`` in the constraints) and balance your tree to the
block's insertion delay, the clock arrival at its registers.

The table gives the clock arrival at the registers, measured from the ``clk``
pin in flat timing on sign-off's parasitics, midway between early and late
arrival at each register. The typical corner comes from the top's sign-off
clock check, which reports the top's own registers only.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, mean (min to max) (ns)
     - Slice registers, means of the four slices (ns)
     - Skew over all 6,118 registers (ns)
     - Run
   * - Slow (1.08 V, 125 C)
     - 3.415 (3.152 to 3.573)
     - 3.008 to 3.089
     - 0.752
     - release run, flat timing, func
   * - Typical (1.20 V, 25 C)
     - 2.165
     -
     -
     - release run, sign-off of ``jaluit_eq``
   * - Fast (1.32 V, -40 C)
     - 1.491 (1.363 to 1.591)
     - 1.284 to 1.367
     - 0.383
     - release run, flat timing, func

The port budgets below count from the mean arrival at the top's registers, not
from the ``clk`` pin. In the constraint files this is ``at_mean_arrival clk``,
which the written SDC resolves to ``-reference_pin`` on the clock pin of a
register at that mean. The top's clock tree sees each slice's clock pin as a
single sink, although the slice has its own tree behind it. To avoid clocking
the slices' registers early, the flow puts delay buffers ahead of each slice's
clock pin until the slice's registers are level with the top's own. In the
release run the tree stage placed three or four per slice, and the ECO stage
added up to three more per slice and then estimated every slice within
0.022 ns of the top's registers. In flat timing on sign-off's parasitics the
slices' registers are still clocked 0.33 to 0.41 ns before the top's at the
slow corner and 0.12 to 0.21 ns before them at the fast corner. This offset is
inside the block and already counted in its timing. It comes from a driving
cell on the clock pin in the slice's timing views (0.30 ns at slow) and from
the pin's late arrival read against midway means (0.09 ns). Both are changed
in the present scripts, which have not yet built a top.

Port budgets
------------

All inputs are driven by ``sg13g2_buf_4`` and all outputs carry 20 fF. Every
minimum delay is 0.0 ns. The front-end and demapper budgets apply in both
modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - ``fe_valid_i``, ``fe_tag_i``, ``fe_sample_i``
     - west
     - 4.7
     -
   * - ``fe_agc_*``, ``fe_timing_*``
     - west
     -
     - 4.7
   * - ``sym_valid_o``, ``sym_tag_o``, ``sym_data_o``
     - east
     -
     - 3.3
   * - ``rst_n``, ``scan_en``
     - south
     - 1.0
     -
   * - ``scan_in``, ``scan_out`` in mission mode
     - south
     - 2.0
     - 2.0
   * - ``scan_in``, ``scan_out`` in scan shift
     - south
     - 8.0
     - 8.0

Every input is registered at its pin and every output leaves a register, so
the block keeps about 2.3 ns of the 7.272 ns period for the front-end inputs
and about 3.7 ns for the symbol outputs. The front end and the demapper must
meet the remaining 4.7 and 3.3 ns on their side.

``rst_n`` and ``scan_en`` fan out to every register of the top and of the four
slices through trees that cross the die. With the chip's 1.0 ns, ``rst_n``
reaches the registers of ``u_slice0`` 3.28 ns after the clock, against the
slice's own budget of 4.0 ns and with 1.09 ns of flat slack (release run, flat
timing at the slow corner). The chip must therefore launch both from registers
clocked by ``clk`` and placed next to the south edge, with no logic between.
``rst_n`` is a synchronous reset, active low, and one cycle at 0 resets the
whole design.

``scan_en`` must be held at 0 in mission mode and at 1 while the chains shift.
Sign-off holds it at 0 in mission mode and times it as data at the 40 ns
period in scan shift, with the same 1.0 ns input delay. The flow lifts the
mission-mode case analysis so that repair buffers the scan enable, and times
only its hold. Its delay to the slices in scan shift is given under Slice
ports in the flat design.

Scan
----

The block has 20 scan chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 3 hold the top's own flops, and chains 4s to 4s+3 run through ``u_slice<s>``
(slice chain 0 to 3 in order). The chains shift at 25 MHz (40 ns) with
``scan_en`` at 1. Every flop is a scan flop, 6,102 in all (2,806 in the top
and 824 in each slice, release run). On the release run's netlists the
slice's scan shift simulation (``make scan-sim-slice``) flushes every flop
of the slice. The simulation of the whole block (``make scan-sim-top``, run
after the release run on its build folder) flushed 6,050 of the 6,102 flops,
because of a zero-delay race in the simulation behind the slices' deeper clock
branches. With a scan flop model whose output has a delay of 100 ps it
flushes all 6,102 on the same netlists, and static timing meets hold on every
chain link.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Flops per chain
   * - 0, 2
     - top
     - 701
   * - 1, 3
     - top
     - 702
   * - 4 to 7
     - ``u_slice0``
     - 206
   * - 8 to 11
     - ``u_slice1``
     - 206
   * - 12 to 15
     - ``u_slice2``
     - 206
   * - 16 to 19
     - ``u_slice3``
     - 206

One load or unload takes 702 shift cycles, so 28.1 us at 25 MHz. In scan shift
the chip has 8.0 ns for ``scan_in`` after the clock and 8.0 ns for
``scan_out`` before the next clock, both counted from the mean clock arrival at
the top's registers.

Power
-----

Sign-off computes 240.5 mW at the typical corner (1.20 V, 25 C) in mission
mode, with the activity of the whole bench test ``workload``, 6,025 cycles at
7.272 ns (43.8 us). It acquires over the ``echo`` channel and then runs about
3,400 cycles of sustained sample words at two symbols per clock. The activity
comes from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Run
   * - Four slices, 45.54 mW each from the slice's own run
     - 182.14
     - release run, sign-off of ``tap_slice``
   * - Top's own logic, internal
     - 36.50
     - release run, sign-off of ``jaluit_eq``
   * - Top's own logic, switching
     - 21.88
     - release run, sign-off of ``jaluit_eq``
   * - Top's own logic, leakage
     - 0.007
     - release run, sign-off of ``jaluit_eq``
   * - Total
     - 240.53
     - release run, sign-off of ``jaluit_eq``

Of the top's own 58.39 mW, the clock tree takes 17.15 mW. Within each slice
the two SRAMs take 16.77 mW and the clock tree 6.54 mW.

Slice ports in the flat design
------------------------------

``make flat-timing`` times the top and its four slices flat on sign-off's
netlists and parasitics, one session for each mode and corner. It writes one
table with every slice port bit of every instance (964 bits, 3,856 rows over
the four sessions): its budget and the SDC line that sets it, its delay
outside the slice in the assembled design, the margin to the budget and the
flat slack. It also writes the worst port of each port group and instance.
The budgets are the slice's (Timing constraints, Slice budgets), one set for
all four instances.

Flat setup WNS is -0.711 ns at the slow corner (TNS -8.31 ns), inside
``u_slice1`` on the path that the slice's own sign-off reports. Flat hold WNS
is -0.005 ns at the fast corner, from a partial-sum register of ``u_slice2``
into the top's combiner. The table gives the worst instance of each port group
in mission mode, from the release run.

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget, max (ns)
     - Worst delay, slow (ns)
     - Worst flat slack, slow (ns)
     - Worst delay, fast (ns)
     - Over budget
   * - ``chain_*_i``
     - 3.7
     - 3.676 (``u_slice1``)
     - 1.665
     - 0.232
     - none
   * - ``chain_*_o``
     - 3.7
     - 3.403 (``u_slice2``)
     - 1.665
     - 0.325
     - none
   * - ``psum_*``
     - 5.0
     - 4.715 (``u_slice1``)
     - 1.526
     - -0.134 (``u_slice2``)
     - one bit of ``u_slice0`` and 41 bits of ``u_slice2`` at fast, by up to
       134 ps
   * - ``err_*``
     - 3.1
     - 3.509 (``u_slice3``)
     - 1.789
     - 0.317
     - six bits of ``u_slice3`` (``err_real_i``, ``err_imag_i``) at slow
   * - ``cfg_*``
     - 3.0
     - 3.251 (``u_slice1``)
     - 2.002
     - 0.243
     - three bits of ``u_slice1`` (``cfg_delay_i``, ``cfg_hold_i``) at slow
   * - ``rst_n``, ``scan_en``
     - 4.0
     - 3.283 (``u_slice0``)
     - 1.090
     - 0.477
     - none
   * - ``scan_in``, mission mode
     - 3.5
     - 3.061 (``u_slice3``)
     - 2.750
     - 0.087
     - none
   * - ``scan_out``, mission mode
     - 3.5
     - 3.096 (``u_slice3``)
     - 2.043
     - 0.116
     - none

Every slow-corner port has positive flat slack, so the misses at slow lie in
the split of the period between the levels and not in the paths. At the fast
corner one partial-sum bit of ``u_slice2`` (``psum_imag0_o[0]``) also has
negative flat slack, on the path of the flat hold WNS above. In scan shift
``scan_in`` and ``scan_out`` meet their 10.0 ns budgets (``scan_in`` at
9.061 ns) and ``rst_n`` meets its 4.0 ns. ``scan_en`` misses its 4.0 ns in
every instance, at 6.091 ns in ``u_slice0``, 24.225 ns in ``u_slice1``,
7.141 ns in ``u_slice2`` and 16.473 ns in ``u_slice3``, with at least 8.789 ns
of flat slack at the 40 ns period. The functional ports are listed in scan
shift as figures only, because every scan flop takes its scan input then.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout through the targets
below and collects them in ``build/handoff`` with a ``SHA256SUMS`` file. Then
it checks that every view is there and not empty, and fails otherwise.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Built by
     - Checked by
   * - Assembled GDS of the top, with the four slices and eight SRAMs merged
     - ``jaluit_eq.gds``
     - ``make final-top``
     - ``make handoff-check`` (one top cell, four placements of ``tap_slice``
       with two SRAMs in each, slice and SRAM identical to their own layouts),
       sign-off DRC and LVS of the top
   * - GDS of the slice
     - ``tap_slice.gds``
     - ``make final-slice``
     - ``make handoff-check``, sign-off DRC and LVS of the slice
   * - Slice abstract, pins and layers
     - ``tap_slice.lef``
     - ``make abstract-slice``
     - ``make handoff-check`` (a macro with pin layers), the top's flow and
       sign-off, which read it
   * - Slice timing models
     - ``tap_slice_slow.lib``, ``tap_slice_typ.lib``, ``tap_slice_fast.lib``
     - ``make abstract-slice``
     - ``make handoff-check``, the top's sign-off, which times the slices by
       them
   * - Slice budgets by mode, one set for all four instances
     - ``tap_slice.func.sdc``, ``tap_slice.shift.sdc``,
       ``tap_slice.interface.sdc``
     - committed in ``constraints/``
     - sign-off of the slice (``sdc``, ``constrained``) and
       ``make flat-timing``
   * - Top constraints by mode
     - ``jaluit_eq.func.sdc``, ``jaluit_eq.shift.sdc``,
       ``jaluit_eq.interface.sdc``
     - committed in ``constraints/``
     - sign-off of the top (``sdc``, ``constrained``)
   * - Netlists with scan chains, as signed off
     - ``jaluit_eq.v``, ``jaluit_eq_pg.v``, ``tap_slice.v``, ``tap_slice_pg.v``
     - ``make final-top``, ``make final-slice``
     - ``make handoff-check``, sign-off ``equiv``, ``rtl`` and ``gatesim``,
       ``make scan-sim-top``
   * - Parasitics at the slow and fast corners
     - ``jaluit_eq_slow.spef``, ``jaluit_eq_fast.spef``,
       ``tap_slice_slow.spef``, ``tap_slice_fast.spef``
     - ``make final-top``, ``make final-slice``
     - ``make handoff-check`` (not empty, with the capacitance unit line)

The netlists and SPEF are written by the final stage from the same database
that sign-off reads. The SPEF files carry the corner's capacitance scale in
their unit line (1.12 at slow, 0.88 at fast), so you read them without a
further scale. The ``_pg`` netlists include the supply connections for LVS.
The mode files source the sign-off command's SDC procedures (``sdc.tcl``) for
``at_mean_arrival``. In another tool, replace ``{*}$outside`` with
``-clock clk -reference_pin`` on a register clock pin at the mean arrival, as
the flow's written SDC does.

The hand-off has no abstract of the top itself (LEF and Liberty of
``jaluit_eq``). Until the flow writes one, time the block flat with its
netlists and SPEF, and take the outline, pins and supplies from this guide and
the GDS.

What is not signed off
----------------------

The release run signed off neither level; the figures above are that run's.
A later build, run rel8 in the run records (commit 6aede47), gives SIGNOFF
PASS at both levels: the slice meets setup by 0.083 ns and hold by 0.068 ns,
the top by 0.215 ns and 0.100 ns, with DRC, LVS, antennas, IR drop and every
electrical and clock item passing. Its slice has 136 more product registers
in the filter and resets its history, and the die, pins and supplies are
those given here. rel8 has not been made a release, so its views are not the
ones listed under Hand-off views.

One item of that build stays open and stands in the pending list of the
sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Slice port budget, flat
     - four bits of ``psum_real0_o`` of ``u_slice1`` at 5.175 ns outside the
       slice against the 5.0 ns budget at slow, flat slack +1.043 ns. Every
       other port of every instance is within its budget at both corners.
     - rel8, ``make flat-timing``
