Floorplan and clocking
======================

The die holds the four slices in two rows on either side of a horizontal
spine, which holds all of the top's own logic. The upper row (``u_slice0``,
``u_slice1``) is placed R0 and the lower row (``u_slice3``, ``u_slice2``)
R180, so that every slice's pin edge faces the spine. The sample chain runs
west to east along the upper row, crosses the spine at the east end and
returns east to west along the lower row. The input, AGC and timing error units
sit at the west end of the spine, the output unit at the east end, and the loop
units in between.

Slice
-----

The slice is 1240 x 480 um. Its two SRAMs are stacked at the chain-input
(west) end: the upper one (``u_store/u_sram_low``) is placed R0 against the
core's north edge and the lower one (``u_store/u_sram_high``) MX against its
south edge, so that both pin rows face one channel between them. The channel
is closed to the west by the slice edge and opens east into the logic. The
store's read and write registers and its address counters are connected to
nothing but SRAM pins and the logic east of the channel, and the placer puts
them in the channel beside the pins. A halo of 10 um keeps other cells away
from each SRAM.

The channel must carry the SRAM nets. The SRAM pins carry 148 nets that reach
logic (64 data inputs, 64 read data outputs, the two addresses and enables),
and every one leaves through the channel's east mouth on Metal3, the slice's
only long horizontal layer, at 0.42 um tracks. Global routing keeps 85% of
Metal3, and the nets may take 60% of that, so that the rest is left to the
registers in the channel. This gives 122 um, plus both halos, rounded up to
whole rows: 143.64 um needed. With the pair against both core edges the
channel is 188.11 um. ``flow/tap_slice/macros.tcl`` counts the nets from the
netlist on every run and stops when the channel is narrower than they need.

The first placement of the stacked pair (run ``slice-stack-west``) made the
channel exactly 143.64 um and so left a strip of rows 42 um high under the
lower SRAM. The placer filled the strip with filter logic, whose nets could
leave it only eastward along the strip or over the SRAM, where the slice has
no signal layer free: two thirds of the 2,850 global-route overflows lay over
the lower SRAM and in the strip, and the worst setup path crossed the strip
three times. With the lower SRAM against the south edge (run ``slice-flush``)
the same netlist routes globally with 6 overflows.

Every signal pin lies on the south edge, on Metal2 and Metal4 alternately,
east of the SRAM pair, so that no pin lies under an SRAM and the SRAMs'
Metal1 to Metal4 blockage stays away from the chain and partial-sum pins.
From west to east the pins are ``chain_*_i``, the error broadcast, the partial
sums, configuration, clock, reset and scan, and ``chain_*_o``. The 242 pins
share the 503 um of free edge at a pitch of 1.92 um.

The slice width is the free variable of the outline. It is set at RTL freeze
so that the die comes out about 2:1 (see Top), and the height then follows
from 54% utilization of the standard-cell area of the scanned netlist over
the core less the SRAMs: 201,544 um2 of cells and 192,533 um2 of SRAM give
470 um, rounded up to 480 um. The height is fixed at 480 um from the freeze
on (``SLICE_HEIGHT`` in the Makefile). The product registers that the filter
gained after the freeze bring the scanned netlist to 209,630 um2, which the
480 um slice holds at 54.4%.

Four arrangements of the SRAM pair were judged at global route, on the same
netlist where the run allows it (runs/ has the records):

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Slice
     - Overflow
     - Placed WNS
     - Global route WNS, TNS after repair
   * - side by side along the north edge (``slice-sbs-1500``)
     - 1500 x 390 um
     - 2,298
     - -0.078 ns
     - -4.476 ns, -259.3 ns
   * - stacked at the middle, channel open east and west (``slice-stack-centre``)
     - 1240 x 480 um
     - 6,362
     - -0.075 ns
     - -1.688 ns, -42.9 ns
   * - stacked at the chain-input end against both core edges, channel open east (``slice-flush``)
     - 1240 x 480 um
     - 6
     - -0.101 ns
     - -2.037 ns, -55.1 ns
   * - the same with the flow of the fourth pass (``slice-fourth``, below)
     - 1240 x 480 um
     - 3
     - +0.018 ns
     - -1.405 ns, -13.2 ns
   * - stacked at the chain-input end, 42 um of rows under the lower SRAM (``slice-stack-west``)
     - 1240 x 480 um
     - 2,901
     - -0.341 ns
     - -1.712 ns, -55.4 ns
   * - first plan, stacked at the middle, lower SRAM facing the logic (``slice-stacked-1360``)
     - 1360 x 530 um, three taps
     - 11,107
     - not placed to timing
     - not run

The global-route slack of ``slice-flush`` and the runs before it counts the
scan enable's paths, which the flow then timed for setup within the
functional clock (66 endpoints, up to -1.15 ns); sign-off times them in the
shift mode only, and the flow now times them for hold only (doc/constraints.rst).

The arrangement at the chain-input end against both core edges is kept. In
its first form, with rows under the lower SRAM, it routed with about as much
overflow as side by side, and its timing after repair is better than side by side,
whose repair at global route strung rebuffer cells on single paths. The
centred pair has more than twice the overflow, because its pins had to be
split on both sides of it. SRAMs turned R90 were not run: a turned SRAM is
702.83 um tall, more than the 480 um slice of a 2:1 die, and a slice tall
enough for it gives a die of about 0.8:1.

The slice grid has Metal1 rails, Metal5 straps over the SRAMs that cross
their upright Metal4 supply pins, and vertical TopMetal1 straps of 4 um at a
75.6 um pitch, which are the slice's supply pins. Core-wide Metal5 straps over
the rails stop the grid generator (PDN-0179), so Metal5 is used over the SRAMs
only. Slice signals stay on Metal1 to Metal4.

Top
---

The die is two slices and a channel wide and two slices and the spine high.
The channel between the slices of a row is 30 um. The spine height follows
from 58% utilization of the top's own cell area after scan over the spine,
rounded up to whole rows. This is the outline of the RTL freeze.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - slice
     - 1240 x 480 um (54% of 201,544 um2 of cells after scan)
   * - die width
     - 2 x 1240 + 30: 2510 um
   * - spine height
     - 313.74 um (453,934 um2 of own cells after scan, 57.6% of the spine)
   * - die height
     - 2 x 480 + 313.74, rounded up to whole rows: 1274 um
   * - aspect ratio
     - 1.97:1

The figures are those of the top's floorplan stage (run ``top-third``), which
has not yet been carried to a routed die.

Standard-cell rows exist only in the spine. The channels carry the feeds of
the south-edge pins and nothing else, because cells placed there took the
vertical tracks that the feed needs (run ``top-channel-rows`` in runs/). Every
net that leaves a slice is driven by a ``sg13g2_buf_4`` at the slice pin, so
the long wires of the top never load a register inside a slice.

The lower channel has a Metal2 obstruction from 5 um above the die edge to the
top of the lower slices, so the south-edge inputs climb the 480 um to the
spine on Metal4. On Metal2 that climb broke the antenna rule at the first gate
in the spine (``scan_in[3]`` at a cumulative ratio of 920 against 200 after
five rounds of repair in both ECO passes of run rel7), because the diodes
beside the gate joined the net only above Metal2 and gave no diffusion credit
there. The 5 um strip leaves the pins on Metal2 room to change layer.

The slice abstract carries antenna figures for every signal pin, which the
abstract stage reads from the routed slice: the gate area behind each input
(``ANTENNAGATEAREA``), the diffusion area of the driver behind each output
(``ANTENNADIFFAREA``) and the area of the pin's own wires inside the slice on
each layer (``ANTENNAPARTIALMETALAREA``). OpenROAD's ``check_antennas`` (26Q2)
reads no partial metal area of a block pin, so the gate area written for an
input is the gate area less the pin's own wires over the cumulative limit of
200, and at least a twentieth of it. The top then has only the ratio that
those wires leave. Release 1.3 (run rel14) carried the plain gate area, and
the top's check passed ``err_lane_i`` of ``u_slice2`` at 155 on Metal4 where
the strict antenna check (``make antenna-strict``) found 330. Of that, 174 lay
inside the slice, mostly on the 150 um of Metal4 between the pin and its first
gate, a ``sg13g2_buf_1``. With the reduced figures the top's check finds that
net and the two nets of ``u_slice0`` that the strict check put at 208 and 207.
On release 1.3's routes one round of the route stage's repair put a diode
beside each of the three pins, and the strict check then passed. The top's
antenna repair therefore treats a slice pin like a cell pin and puts a diode
(``sg13g2_antennanp``) only where a net needs one. At global route of run
``top-incremental``, checked with the plain gate areas and no other diodes,
54 nets broke the
antenna rule, 39 of them at slice inputs of the error and configuration
broadcasts (cumulative ratios up to about 2,100 against 200). The repair put
in 56 diodes and left none. The earlier flow put a diode beside every slice
input and every gate that a slice output drives, 964 in all.

Pins of the top: ``fe_*`` on the west edge, ``sym_*`` on the east edge,
``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` on the south edge
in the channel between ``u_slice3`` and ``u_slice2``. Top signals use Metal1 to
Metal5. The top's grid is TopMetal1 over the spine and TopMetal2 across the
whole die, which lands on the slices' TopMetal1 pins. The static IR drop
budget of 3% per rail is shared, 1.5% for each level.

Spare cells
-----------

Both levels carry clusters of spare cells for metal-only fixes (doc/eco.rst,
Spare cells). A cluster of 26 cells and 347 um2 sits in the standard-cell
rows, and no register lies more than 150 um (straight distance) from the
centre of one. The placement stage puts them after global placement, so
their places follow the registers and not a fixed grid.

In the slice the registers fill the logic east of the SRAMs and the channel
between them, and 11 clusters cover them, with one more beside the
coefficient update and one at the store in the channel. At the top the
spine is 314 um high, which is more than one cluster's reach, so the cover
takes two rows of centres along it (27), with six more at the loop units in
the middle of the spine: combiner, vectoring, slicer, error former,
derotator and tag line. The channels between the slices hold no register
and get no cluster.

The spares come after the freeze, in the layout, so the utilization figures
above leave them out. They take 1.8% of the slice's placed cell area and
2.1% of the top's (run rel17), about one point of utilization at each level,
on sites that would otherwise hold fill. The outline does not
change.

Clock
-----

There is one clock, ``clk``, from the south edge under the channel between
``u_slice3`` and ``u_slice2``. Each level builds its tree with leaf clusters of
eight sinks, because the kit limits every net to a fanout of eight, and with
buffers at most 200 um apart. Clock gates (``sg13g2_slgcp_1``) sit behind
``clock_gate`` and are transparent while ``scan_en`` is 1. Since release 1.3
no buffer of either tree is larger than ``sg13g2_buf_8``, and every leaf is a
``sg13g2_buf_4`` but those whose registers launch a path with negative slack
at the tree stage, which keep a ``sg13g2_buf_8`` (doc/power.rst). A leaf of
eight registers takes about 0.15 ns more at slow as a ``buf_4``, and the
trees and the slice's latency below are measured with it.

The slice's tree puts its registers about 1.2 ns behind its clock pin at the
slow corner (0.52 ns at fast). The abstract stage measures this mean latency
from the clock pin's first loads, with the top's ``sg13g2_buf_8`` driving the
pin, and writes it into the timing views as the clock pin's insertion delay.
The views themselves are written without a driving cell on the clock pin,
because the view would count that cell's delay into every clock arc. The
view carries the mean rather than the latest register, because the ECO
stage clocks a few registers up to 0.85 ns later for useful skew, and the top's
tree builder balances a block's pin to the insertion delay of its view.

The top's clock stage then compares each slice's registers (the pin's
arrival midway between early and late, plus the mean latency) with the mean
arrival at the spine's registers, puts delay buffers ahead of every slice pin
that is early, and stops if any slice is still more than 0.15 ns away. Both
ECO passes measure again on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Slow corner, run ``top-early``
     - Clock arrival
   * - slice clock pins
     - 1.15 to 1.25 ns
   * - slice registers (pin plus 1.37 ns)
     - 2.52 to 2.62 ns
   * - spine registers, mean
     - 2.46 ns

Port budgets
------------

The top's port budgets are the customer's. The slice budgets are derived from
this floorplan in doc/constraints.rst, one set for all four instances.
