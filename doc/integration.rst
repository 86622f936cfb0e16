Jaluit-EQ integration
=====================

Jaluit-EQ is delivered as one hard block, ``jaluit_eq``, with four hardened
``tap_slice`` partitions and eight 256x32 two-port SRAMs inside. You place it
in the chip as a macro, feed its supplies on TopMetal2, and time it with the
netlists and SPEF of both levels. This guide gives what the chip must provide
at the block's boundary and which views you receive.

The figures are provisional. Unless a table says otherwise, they come from the
routed databases of runs ``slice-incremental`` and ``top-incremental`` (Runs,
Second pass), from the sign-off runs of both levels on those databases (the
top's second full run at commit 11f62fb), and from ``make flat-timing`` and
``make handoff`` on the same databases at commit 45ec0bc. The next full run
replaces every figure. The functional behaviour of the ports is in the
Jaluit-EQ interface.

Outline
-------

The outline is 3030.24 x 1224.72 um, with its origin at the lower left corner.
The GDS cell ``jaluit_eq`` has the same origin, so you place it with the
outline's corner at the chosen point. Every slice is 1500 x 480 um.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin of its outline (um)
     - Orientation
   * - ``u_slice0``
     - 0, 744.72
     - R0
   * - ``u_slice1``
     - 1529.76, 744.72
     - R0
   * - ``u_slice3``
     - 0, 0
     - R180
   * - ``u_slice2``
     - 1529.76, 0
     - R180

The top's own logic sits in the spine between the two rows (y 480 to 744.72).
The spine's standard-cell rows run to the west and east edges, so the wells
and implants of the cells at the row ends reach up to 0.27 um beyond the
outline on NWell, Activ and pSD. Keep the chip's own cells at the kit's well
spacing from the west and east edges to avoid a spacing error at the
boundary.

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
     - y 555.24, y 668.64
   * - East
     - ``sym_data_o[39:0]``, ``sym_tag_o[1:0]``, ``sym_valid_o``
     - Metal3, Metal5
     - 2.52
     - y 558.18, y 664.02
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - Metal2, Metal4
     - 0.48
     - x 1504.80, x 1524.96

The south pins sit in the 29.76 um channel between ``u_slice3`` and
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
     - 16
     - y 47.8, y 1181.8
     - 75.6

TopMetal2 is the top layer of the kit, so the chip's grid can reach the block
only where these straps end at the west and east edges. Continue them there
with TopMetal2 straps of the chip's grid at the same height and width, and
feed those from the chip's TopMetal1. Inside, the block's TopMetal2 lands on
the top's TopMetal1 straps over the spine and on the slices' TopMetal1 supply
pins (vertical, 4 um wide, 75.6 um pitch).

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
     - 0.121% (1.45 mV)
     - 0.099% (1.19 mV)
     - ``slice-incremental``, sign-off
   * - ``jaluit_eq``, own logic
     - 1.5%
     - 0.244% (2.93 mV)
     - 0.310% (3.72 mV)
     - ``top-incremental``, sign-off
   * - Both levels, worst rail
     - 3%
     - 0.365%
     - 0.409%
     -

Clock
-----

``clk`` enters at the south pin at x 1504.80 um on Metal2. The top's tree
drives the top's own registers and the four slices' clock pins, and each slice
has its own tree behind its pin. Drive ``clk`` with the same strength as the
data inputs (``sg13g2_buf_4`` in the constraints) and balance your tree to the
block's insertion delay below.

The table gives the clock arrival at the registers, measured from the ``clk``
pin in flat timing on sign-off's parasitics, midway between early and late
arrival at each register. The typical corner comes from the top's sign-off
clock check, which reports the top's own registers only.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, mean (min to max) (ns)
     - Slice registers, means of the four slices (ns)
     - Skew over all 6,075 clock pins (ns)
     - Run
   * - Slow (1.08 V, 125 C)
     - 3.070 (2.889 to 3.231)
     - 2.591 to 2.696
     - 0.776
     - flat timing, func
   * - Typical (1.20 V, 25 C)
     - 1.946
     -
     -
     - ``top-incremental``, sign-off
   * - Fast (1.32 V, -40 C)
     - 1.340 (1.238 to 1.412)
     - 1.145 to 1.207
     - 0.343
     - flat timing, func

The port budgets below count from the mean arrival at the top's registers, not
from the ``clk`` pin. In the constraint files this is ``at_mean_arrival clk``,
which the written SDC resolves to ``-reference_pin`` on the clock pin of a
register at that mean. At the slow corner the slices' registers are clocked
0.37 to 0.48 ns before the top's. This is inside the block and already counted
in its timing.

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
reaches the registers of ``u_slice0`` 3.66 ns after the clock, against the
slice's own budget of 4.0 ns and with 0.25 ns of flat slack. The chip must
therefore launch both from registers clocked by ``clk`` and placed next to the
south edge, with no logic between. ``rst_n`` is a synchronous reset, active
low, and one cycle at 0 resets the whole design.

``scan_en`` must be held at 0 in mission mode and at 1 while the chains shift.
Sign-off holds it constant in each mode, so its switch is timed only in the
flow, which lifts that case analysis and repairs the scan enable to the same
1.0 ns budget.

Scan
----

The block has 20 scan chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 3 hold the top's own flops, and chains 4s to 4s+3 run through ``u_slice<s>``
(slice chain 0 to 3 in order). The chains shift at 25 MHz (40 ns) with
``scan_en`` at 1. Every flop is a scan flop, 6,059 in all, and the scan shift
simulation flushes all of them (``make scan-sim-top``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Flops per chain
   * - 0
     - top
     - 646
   * - 1, 2, 3
     - top
     - 647
   * - 4 to 7
     - ``u_slice0``
     - 217
   * - 8 to 11
     - ``u_slice1``
     - 217
   * - 12 to 15
     - ``u_slice2``
     - 217
   * - 16 to 19
     - ``u_slice3``
     - 217

One load or unload takes 647 shift cycles, so 25.9 us at 25 MHz. In scan shift
the chip has 8.0 ns for ``scan_in`` after the clock and 8.0 ns for
``scan_out`` before the next clock, both counted from the mean clock arrival at
the top's registers.

Power
-----

Sign-off computes 275.7 mW at the typical corner (1.20 V, 25 C) in mission
mode, with the activity of the whole bench test ``workload``, 6,025 cycles at
7.272 ns (43.8 us). It acquires over the ``echo`` channel and then runs about
3,400 cycles of sustained sample words at two symbols per clock. The activity
comes from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Run
   * - Four slices, 54.92 mW each from the slice's own run
     - 219.66
     - ``slice-incremental``, sign-off
   * - Top's own logic, internal
     - 34.32
     - ``top-incremental``, sign-off
   * - Top's own logic, switching
     - 21.67
     - ``top-incremental``, sign-off
   * - Top's own logic, leakage
     - 0.008
     - ``top-incremental``, sign-off
   * - Total
     - 275.65
     -

Of the top's own 56.0 mW, the clock tree takes 15.82 mW. Within each slice the
two SRAMs take 16.67 mW.

Slice ports in the flat design
------------------------------

``make flat-timing`` times the top and its four slices flat on sign-off's
netlists and parasitics, one session for each mode and corner. It writes one
table with every slice port bit of every instance (960 bits, 3,840 rows over
the four sessions): its budget and the SDC line that sets it, its delay outside
the slice in the assembled design, the margin to the budget and the flat slack.
It also writes the worst port of each port group and instance. The run
records hold an excerpt (Runs, Flat port summary). The budgets are the slice's
(Timing constraints, Slice budgets), one set for all four instances.

Flat setup WNS is -1.562 ns at the slow corner, inside the top. Flat hold WNS
is +0.016 ns at the fast corner. The table gives the worst instance of each
port group in mission mode, run ``slice-incremental`` with ``top-incremental``.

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
     - 2.571 (``u_slice1``)
     - 3.103
     - 0.263
     - none
   * - ``chain_*_o``
     - 3.7
     - 2.553 (``u_slice1``)
     - 3.103
     - 0.168
     - none
   * - ``psum_*``
     - 5.0
     - 5.060 (``u_slice0``)
     - 1.143
     - -0.024 (``u_slice2``)
     - one bit of ``u_slice0`` at slow, five bits of ``u_slice1`` and
       ``u_slice2`` at fast, by 0.5 to 24 ps
   * - ``err_*``
     - 3.1
     - 2.999 (``u_slice0``)
     - 2.736
     - 0.264
     - none
   * - ``cfg_*``
     - 3.0
     - 3.418 (``u_slice1``)
     - 1.785
     - 0.346
     - four bits of ``u_slice1`` (``cfg_hold_i``, ``cfg_step_i``)
   * - ``rst_n``, ``scan_en``
     - 4.0
     - 3.663 (``u_slice0``)
     - 0.248
     - 0.381
     - none
   * - ``scan_in``, mission mode
     - 3.5
     - 3.669 (``u_slice1``)
     - 2.325
     - 0.131
     - two bits of ``u_slice1``, one of ``u_slice3``
   * - ``scan_out``, mission mode
     - 3.5
     - 3.266 (``u_slice1``)
     - 2.822
     - 0.333
     - none

Every port has positive flat slack, so the misses lie in the split of the
period between the levels and not in the paths. In scan shift every scan port,
``rst_n`` and ``scan_en`` meet their budgets (``scan_in`` at 9.669 ns against
10.0). The functional ports are listed in scan shift as figures only, because
every scan flop takes its scan input then.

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
The mode files source the sign-off command's SDC helper (``sdc.tcl``) for
``at_mean_arrival``. In another tool, replace ``{*}$outside`` with
``-clock clk -reference_pin`` on a register clock pin at the mean arrival, as
the flow's written SDC does.

The hand-off has no abstract of the top itself (LEF and Liberty of
``jaluit_eq``). Until the flow writes one, time the block flat with its
netlists and SPEF, and take the outline, pins and supplies from this guide and
the GDS.

What is not signed off
----------------------

Neither level is signed off. Both sign-off runs end SIGNOFF OPEN, and every
open item stands in the pending list of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Slice setup
     - -0.959 ns at slow, 152 of 1,808 endpoints (TNS -41.0 ns), in the
       coefficient accumulate
     - ``slice-incremental``
   * - Slice port buffers
     - 94 slice ports meet logic with no buffer between
     - ``slice-incremental``
   * - Top setup
     - -1.562 ns at slow, 28 of 5,620 endpoints (TNS -11.8 ns), from the input
       unit's sample registers into the timing-error products
     - ``top-incremental``
   * - Levels
     - the top cannot pass while the slice's run is OPEN
     - ``top-incremental``
   * - Outline
     - 2.47:1 against about 2:1
     - both
   * - Slice port budgets in flat timing
     - ``cfg_hold_i`` and ``cfg_step_i`` of ``u_slice1``, ``scan_in`` of
       ``u_slice1`` and ``u_slice3`` and one partial-sum bit of ``u_slice0``
       are over budget at slow by up to 0.418 ns. Five partial-sum bits of
       ``u_slice1`` and ``u_slice2`` are under the hold budget at fast by up
       to 24 ps. Every port has positive flat slack.
     - flat timing
   * - Four-state reset runs
     - ``scan_out[2]`` of the slice and ``sym_data_o`` of the top unknown
       after reset in zero-delay netlist simulation
     - ``make xsim-slice``, ``make xsim-top``
   * - Strict antenna deck on the top's GDS
     - two inputs in ``u_slice0`` at cumulative Metal4 ratios of 205.4 and
       201.3 against 200
     - ``make antenna-strict``
