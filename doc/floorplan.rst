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

Both SRAMs of a slice are placed R0, side by side along the north edge, with
the low word (``u_store/u_sram_low``) west and the high word east. Their pins
face south, straight into the logic. A halo of 10 um keeps cells away from
each SRAM, and the gap between them is 20 um. Every signal pin lies on the
south edge, on Metal2 and Metal4 alternately: ``chain_*_i`` at the west end,
``chain_*_o`` at the east end, and the partial sums, error, configuration,
clock, reset and scan pins in the middle.

The first plan stacked the two SRAMs at the middle of the north edge, with
the upper SRAM's pins facing a 50 um channel between them. That channel opens
only to the east and west, and Metal3 is the slice's only long horizontal
layer, so its nets crossed the SRAMs in global routing (11,107 overflows, run
``slice-stacked-1360`` in runs/). Side by side, the same netlist routed with
40 overflows (run ``slice-sbs-480``). doc/design_review.rst records the change.

The slice width follows from the SRAM row: two SRAMs of 702.83 um, two halos
on each, 20 um of logic at each end and the core margins give 1500 um. The
height then follows from the target utilization of 54% of the standard-cell
area of the scanned netlist over the core less the SRAMs. For the trial
netlist (270,433 um2 of cells, 192,533 um2 of SRAM) this is 475 um, rounded
up to 480 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Run
   * - slice outline
     - 1500 x 480 um
     - ``slice-hier-480``
   * - cells after scan, before repair
     - 270,433 um2
     - ``slice-hier-480``
   * - placed cells
     - 28,713 cells, 311,112 um2, 62.2% of the core less the SRAMs
     - ``slice-hier-480``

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
     - 1500 x 480 um (54% of 270,433 um2 of cells after scan)
   * - die width
     - 2 x 1500 + 30, rounded to whole sites: 3030 um
   * - spine height
     - 264.6 um (462,607 um2 of own cells after scan, 57.7% of the spine)
   * - die height
     - 2 x 480 + 264.6, rounded up to whole rows: 1225 um
   * - aspect ratio
     - 2.47:1

Note that the aspect ratio is above the customer's "about 2:1". With the
SRAMs side by side the slice cannot be narrower than about 1450 um, and at 54%
utilization it is then 480 um high. A die of 2:1 at these utilizations would
need slices of about 1340 x 534 um, which only the stacked arrangement allows,
and that did not route. This item stays open (signoff/pending).

Standard-cell rows exist only in the spine. The channels carry the feeds of
the south-edge pins and nothing else, because cells placed there took the
vertical tracks that the feed needs (run ``top-channel-rows`` in runs/). Every
net that leaves a slice is driven by a ``sg13g2_buf_4`` at the slice pin, so
the long wires of the top never load a register inside a slice.

The slice abstract carries antenna figures for every signal pin, which the
abstract stage reads from the routed slice: the gate area behind each input
(``ANTENNAGATEAREA``), the diffusion area of the driver behind each output
(``ANTENNADIFFAREA``) and the area of the pin's own wires inside the slice on
each layer (``ANTENNAPARTIALMETALAREA``). The top's antenna repair therefore
treats a slice pin like a cell pin and puts a diode (``sg13g2_antennanp``)
only where a net needs one. At global route of run ``top-incremental``,
checked again with these figures and no other diodes, 54 nets broke the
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

Clock
-----

There is one clock, ``clk``, from the south edge under the channel between
``u_slice3`` and ``u_slice2``. Each level builds its tree with leaf clusters of
eight sinks, because the kit limits every net to a fanout of eight, and with
buffers at most 200 um apart. Clock gates (``sg13g2_slgcp_1``) sit behind
``clock_gate`` and are transparent while ``scan_en`` is 1.

The slice's tree puts its registers 1.31 to 1.51 ns behind its clock pin at
the slow corner, and its SRAM clock pins at 1.46 ns. The slice's timing views
carry this latency as the clock pin's insertion delay, and the top's tree
builder balances the slices' pins against it. The top's clock stage then
checks that every slice's registers lie within 0.3 ns of the mean clock
arrival at the spine's registers, and stops otherwise.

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
