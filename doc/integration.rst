Jaluit-EQ integration
=====================

Jaluit-EQ is delivered as one hard block, ``jaluit_eq``, with four hardened
``tap_slice`` partitions and eight 256x32 two-port SRAMs inside. You place it
in the chip as a macro from its LEF, feed its supplies on TopMetal2, and time
it with its Liberty views or flat with the netlists and SPEF of both levels.
This guide gives what the chip must provide at the block's boundary and which
views you receive.

Release 1.4 (doc/release.rst) is signed off in run rel17 at release 1.3's
function, in release 1.2's outline, with its pins, pin order and slice
placement, and adds spare cells to both levels (Spare cells). The power,
supplies, clock, scan, flat timing, top abstract and sign-off figures below
are release 1.4's, from run rel17. The table of port budgets in the flat
design comes from an earlier release run, which its section names. The functional behaviour of the
ports is in the Jaluit-EQ interface.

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
of run rel11 NWell extends 0.27 um past the west edge and 0.24 um past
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
     - 0.451% (5.41 mV)
     - 0.240% (2.88 mV)
     - run rel17, sign-off of ``tap_slice``
   * - ``jaluit_eq``, own logic
     - 1.5%
     - 0.188% (2.25 mV)
     - 0.136% (1.64 mV)
     - run rel17, sign-off of ``jaluit_eq``
   * - Both levels, worst rail
     - 3%
     - 0.639%
     - 0.377%
     - run rel17, sum of both levels

Clock
-----

``clk`` enters at the south pin at x 1244.64 um on Metal2. The top's tree
drives the top's own registers and the four slices' clock pins, and each slice
has its own tree behind its pin. Drive ``clk`` with the same strength as the
data inputs (``sg13g2_buf_4`` in the constraints) and balance your tree to the
block's insertion delay, the clock arrival at its registers.

The table gives the clock arrival at the registers, measured from the ``clk``
pin in flat timing on sign-off's parasitics, midway between early and late
arrival at each register.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, mean (min to max) (ns)
     - Slice registers, means of the four slices (ns)
     - Skew over all 6,802 registers (ns)
     - Run
   * - Slow (1.08 V, 125 C)
     - 2.633 (2.386 to 3.230)
     - 2.642 to 2.687
     - 0.845
     - run rel17, flat timing, func
   * - Fast (1.32 V, -40 C)
     - 1.070 (0.951 to 1.314)
     - 1.051 to 1.078
     - 0.364
     - run rel17, flat timing, func

The registers are the 2,874 scan flops of the top and, in each slice, its 978
scan flops and the four clock pins of its two SRAMs. Spare flops, whose
clock is tied, are left out.

The port budgets below count from the mean arrival at the top's registers, not
from the ``clk`` pin. In the constraint files this is ``at_mean_arrival clk``,
which the written SDC resolves to ``-reference_pin`` on the clock pin of a
register at that mean. The top's clock tree sees each slice's clock pin as a
single sink, although the slice has its own tree behind it. To avoid clocking
the slices' registers early, the flow puts delay buffers ahead of each slice's
clock pin until the slice's registers are level with the top's own. In run
rel17 the tree stage put one ahead of each slice, and the first ECO pass
one more ahead of ``u_slice0``, ``u_slice1`` and ``u_slice2`` and two more
ahead of ``u_slice3``. In flat timing on sign-off's parasitics the mean
arrival at each slice's registers is 0.009 ns to 0.054 ns after the mean at
the top's own at the slow corner, and from 0.019 ns before to 0.008 ns
after it at the fast corner. This offset is inside the block and
already counted in its timing.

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
reaches the registers of ``u_slice0`` 3.575 ns after the clock, against the
slice's own budget of 4.0 ns and with 0.434 ns of flat slack (run rel11, flat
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
``scan_en`` at 1. Every flop but the spare flops is a scan flop, 6,786 in
all (2,874 in the top and 978 in each slice). On the netlists of run rel17
the slice's scan shift simulation (``make scan-sim-slice``) flushes all 978
flops of the slice, and the simulation of the whole block (``make
scan-sim-top``) flushes all 6,786.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Flops per chain
   * - 0, 2
     - top
     - 718
   * - 1, 3
     - top
     - 719
   * - 4s, 4s + 2
     - ``u_slice<s>``
     - 244
   * - 4s + 1, 4s + 3
     - ``u_slice<s>``
     - 245

One load or unload takes 719 shift cycles, so 28.8 us at 25 MHz. In scan shift
the chip has 8.0 ns for ``scan_in`` after the clock and 8.0 ns for
``scan_out`` before the next clock, both counted from the mean clock arrival at
the top's registers.

Power
-----

Sign-off computes 211.3 mW at the typical corner (1.20 V, 25 C) in mission
mode for release 1.4, against 208.8 mW for release 1.3 and 247.7 mW for
release 1.2, with the activity of
the whole bench test ``workload``, 6,025 cycles at 7.272 ns (43.8 us). It
acquires over the ``echo`` channel and then runs 3,383 cycles of sustained
sample words at two symbols per clock. The activity comes from a simulation
without cell delays, so glitch power is left out. doc/power.rst gives where
the power goes and what release 1.3 changed.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.4 (mW)
     - Release 1.3 (mW)
     - Run
   * - Four slices, each from the slice's own run
     - 159.96 (39.99 each)
     - 159.53 (39.88 each)
     - rel17 and rel14, sign-off of ``tap_slice``
   * - of which the eight SRAMs
     - 52.90
     - 52.90
     - same runs
   * - Top's own cells
     - 51.29
     - 49.27
     - rel17 and rel14, sign-off of ``jaluit_eq``
   * - of which the top's clock tree
     - 8.75
     - 8.58
     - same runs
   * - Total
     - 211.25
     - 208.80
     - rel17 and rel14

The SRAMs are written on both ports' enables in every cycle, 4.60 mW a
write port at 137.5 MHz, and each slice reads one of its two SRAMs a cycle
(3.58 mW), the one that holds the lane whose error returns. Over the
sustained stretch alone the figures lie within 0.5% of the whole run's
(``make power-window``).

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

In run rel17 (release 1.4) flat setup WNS is +0.074 ns at the slow corner
and flat hold WNS +0.089 ns at the fast corner, in mission mode; scan shift
passes too (setup +29.76 ns at slow, hold +0.089 ns at fast). No port bit of
any instance is over its budget in any session, and the least margin is
0.069 ns (hold of ``chain_sample_i[3]`` of ``u_slice0``); runs/flat_ports.txt
gives the worst port of each group and instance of that run. The table gives the worst
instance of each port group in mission mode from the release run of release
1.1 (run rel11). At the fast corner the delay outside is checked against
the minimum budget of 0.0 ns.

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget, max (ns)
     - Worst delay, slow (ns)
     - Worst flat slack, slow (ns)
     - Least delay, fast (ns)
     - Over budget
   * - ``chain_*_i``
     - 3.7
     - 2.492 (``u_slice3``)
     - 3.052
     - 0.062
     - none
   * - ``chain_*_o``
     - 3.7
     - 2.238 (``u_slice2``)
     - 3.052
     - 0.251
     - none
   * - ``psum_*``
     - 5.0
     - 4.470 (``u_slice3``)
     - 1.603
     - 0.130
     - none
   * - ``err_*``
     - 3.1
     - 2.283 (``u_slice3``)
     - 2.311
     - 0.051
     - none
   * - ``cfg_*``
     - 3.0
     - 2.163 (``u_slice1``)
     - 2.700
     - 0.084
     - none
   * - ``rst_n``, ``scan_en``
     - 4.0
     - 3.575 (``u_slice0``)
     - 0.434
     - 0.287
     - none
   * - ``scan_in``, mission mode
     - 3.5
     - 2.954 (``u_slice1``)
     - 2.708
     - 0.035
     - none
   * - ``scan_out``, mission mode
     - 3.5
     - 2.752 (``u_slice1``)
     - 2.625
     - 0.207
     - none

The top's flow constrains every slice port pin to these budgets from its
placement on (Timing constraints, Budgets in the top's flow), so that its
repair does not spend a slice's share of the period. In scan shift
``scan_in`` and ``scan_out`` meet their 10.0 ns budgets (``scan_in`` at
8.954 ns), ``rst_n`` meets its 4.0 ns, and ``scan_en`` meets its 24.0 ns in
every instance, from 5.013 ns in ``u_slice2`` to 20.826 ns in ``u_slice1``,
with at least 13.251 ns of flat slack at the 40 ns period. The functional
ports are listed in scan shift as figures only, because every scan flop takes
its scan input then.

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
   * - Top abstract, outline, pins, obstructions and antenna figures
     - ``jaluit_eq.lef``
     - ``make abstract-top``
     - ``make handoff-check`` (macro ``jaluit_eq`` with a layer on every pin)
   * - Top timing models
     - ``jaluit_eq_slow.lib``, ``jaluit_eq_typ.lib``, ``jaluit_eq_fast.lib``
     - ``make abstract-top``
     - ``make handoff-check`` (cell ``jaluit_eq``), ``make correlation``
       at slow and fast
   * - Chip-level budgets by mode
     - ``jaluit_eq_budget_func.sdc``, ``jaluit_eq_budget_shift.sdc``
     - ``make abstract-top``, generated from the top's mode files
     - ``make handoff-check``

The netlists and SPEF are written by the final stage from the same database
that sign-off reads. The SPEF files carry the corner's capacitance scale in
their unit line (1.12 at slow, 0.88 at fast), so you read them without a
further scale. The ``_pg`` netlists include the supply connections for LVS.
The mode files source the sign-off command's SDC procedures (``sdc.tcl``) for
``at_mean_arrival``. In another tool, replace ``{*}$outside`` with
``-clock clk -reference_pin`` on a register clock pin at the mean arrival, as
the flow's written SDC does. The chip-level budget files need neither, as the
next section describes.

Top abstract
------------

``make abstract-top`` writes the top's abstract from the final database of
the release (``RELEASE_TOP_DIR``, ``build/jaluit_eq`` by default). The LEF comes from
``write_abstract_lef`` with the used layers blocked over the whole outline
(Metal1 to TopMetal2), and every signal pin carries its gate or diffusion
area and its routed metal area by layer. Each Liberty view is written in a
session of its own, with only that corner's cells, the slice's view of the
same corner for the four slices and the top's extracted wires of the corner.
The views are written with ``scan_en`` free, so they carry its setup and hold
and the arcs of the scan ports, and without a driving cell on ``clk``. The
data inputs keep the ``sg13g2_buf_4`` of the constraints, whose delay into each
pin's own wire is part of the input arcs.

The clock tree path of each view is the mean clock arrival at the top's own
registers, the point from which the port budgets count: 2.381 ns at slow,
1.489 ns at typical and 0.997 ns at fast (run rel17), measured from a sharp edge at
``clk`` (the Clock table above includes the constraints' driver of the pin).
Your tree builder balances the pin to it. A timing tool with an ideal clock
takes it off the view's arcs, so that the budget files, whose clock stays
ideal, count every port delay from the block's registers as sign-off does.
The budget files hold the clock, uncertainty, drivers, loads and port delays
of each mode, and in mission mode the case analysis of ``scan_en``. Hold
``scan_en`` at 0 there too, because its setup in the views (3.853 ns at slow)
is far from a mission-mode budget.

``make correlation`` compares the views at slow and fast with flat timing of
the same database, the top and its four slices linked from their netlists with
their extracted parasitics. For every input it compares the setup and hold
constraint against ``clk``, for every output the latest and earliest clock to
output at 20 fF, and it takes the worst bit of each port group as well as the
largest difference of any bit. It fails on a difference over 2% of the period
(0.145 ns) that has no known cause, and on a file that is missing or that it
cannot read. The table ``runs/top_liberty_correlation.txt`` comes from the
databases of run rel17, and the table below summarises it.

.. list-table::
   :header-rows: 1

   * - Port group
     - Figure
     - Liberty minus flat, slow (ns)
     - Liberty minus flat, fast (ns)
   * - ``fe_sample_i``, ``fe_tag_i``, ``fe_valid_i``
     - setup, hold
     - 0.000
     - 0.000
   * - ``rst_n``
     - setup, hold
     - 0.000, 0.000
     - -0.023, 0.000
   * - ``scan_en``
     - setup, hold
     - +0.108, 0.000
     - +0.021, 0.000
   * - ``scan_in``
     - setup, hold (largest bit)
     - -0.042, +0.042
     - -0.033, +0.033
   * - ``scan_out``
     - clock to output, latest and earliest (largest bit)
     - -0.050
     - -0.012
   * - ``sym_*``, ``fe_agc_*``, ``fe_timing_*``
     - clock to output, latest and earliest
     - -0.001
     - -0.001

The front-end inputs and the symbol and feedback outputs match flat timing
to the picosecond. The setup of ``rst_n`` at fast is 0.023 ns optimistic in
the view, within the limit. The other differences come from the slice
views. The setup
of ``scan_en`` at slow is 0.108 ns pessimistic, because the slice's view
counts the ``sg13g2_buf_4`` that the slice's constraints put on its
``scan_en`` pin on top of the top's own driver of that pin. The script
accepts this cause up to 0.2 ns. The figure matters only in scan shift. The
scan chains that run through a slice (``scan_in[4]`` to ``scan_in[19]``)
meet a delay cell at the slice pin whose delay grows with the slew that the
top's long wire gives it, which the slice view's single setup value cannot
follow. Their setup is therefore up to 0.042 ns optimistic at slow, within the
limit, and their hold pessimistic by the same amount.

Spare cells
-----------

Both levels carry clusters of spare cells in their base layers, so that a
late fix of the function can be made in metal and vias alone, without new
masks for the base layers. A cluster holds two scan flops with reset
(``sg13g2_sdfrbpq_1``), eleven small gates (``nand2_1``, ``nor2_1``,
``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``nand3_1``, ``xor2_1``,
``xnor2_1``, ``mux2_1``), two inverters, two ``buf_4``, six ``tielo`` that
hold every spare input and one open ``tiehi``. No register of either level
lies more than 150 um from the centre of a cluster. Every spare output is
open, and the spare flops are held in reset with a tied clock, so they take
leakage alone and appear in no scan chain and on no clock net.

The spares are ordinary cells of the netlists you receive, named
``spare_NN_KIND_N`` with tie cells ``spare_NN_tielo_N`` and tie nets
``spare_NN_tie_N``. Inside the slice abstract they are part of the slice's
layout and have no pins. Your own checks should treat them like any cell
with tied inputs and open outputs. A flop count for scan or for test time
must leave out the spare flops, as the project's scan simulations do.

A metal-only fix starts from the routed database of the release, takes free
spares within 150 um of the logic it changes, reconnects their inputs and
outputs and routes only the touched nets again (doc/eco.rst, Metal-only
ECO). It adds, moves and resizes no cell, so the base layers and fill stay as
released, and it is signed off with ``[frozen]`` keeping ``base_layers``,
``pins``, ``pin_order`` and ``outline``, and with ``equiv`` against the
changed RTL. A fix inside the slice changes all four instances. You then
receive new metal and via layers, new netlists, parasitics and timing views,
and the same LEF for both levels.

Sign-off status
---------------

Release 1.4 is signed off in run rel17, one clean ``make signoff`` of
commit db59513 that exited 0. The slice ends SIGNOFF PASS with 30 checks
passed, setup +0.090 ns at slow and hold +0.082 ns at fast, and the top with
31 passed, ``levels`` and ``frozen`` included, setup +0.074 ns and hold
+0.106 ns. ``frozen`` shows both levels' pins, their order on each edge and
the outline unchanged from release 1.2. DRC, LVS, antennas, IR drop and
every electrical and clock item pass at both levels, and ``signoff run
--release`` passes on both. The project's own checks pass on the same
databases: flat timing with every slice port within its budget, scan shift
through all 20 chains, the four-state runs of both levels, the strict
antenna deck, and ``make targets`` with the floorplan checks and the spare
report. The release bars are given in Jaluit-EQ releases.
