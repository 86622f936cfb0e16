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
The channel between the slices of a row is 30 um and holds only repeaters,
clock buffers and the feeds of the south-edge pins. The spine height follows
from 58% utilization of the top's own cell area over the spine.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - die width
     - 2 x 1500 + 30 = 3030 um
   * - spine height
     - 290 um (481,462 um2 of own cells after scan, 54.8% of the spine)
   * - die height
     - 2 x 480 + 290, rounded up to whole rows: 1251 um
   * - aspect ratio
     - 2.42:1

Note that the aspect ratio is above the customer's "about 2:1". With the
SRAMs side by side the slice cannot be narrower than about 1450 um, and at 54%
utilization it is then 480 um high. A die of 2:1 at these utilizations would
need slices of about 1340 x 534 um, which only the stacked arrangement allows,
and that did not route. The outline is fixed at RTL freeze, and this point is
open until then.

Pins of the top: ``fe_*`` on the west edge, ``sym_*`` on the east edge,
``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` on the south edge
in the channel between ``u_slice3`` and ``u_slice2``. Top signals use Metal1 to
Metal5. The top's grid is TopMetal1 over the spine and TopMetal2 across the
whole die, which lands on the slices' TopMetal1 pins. The static IR drop
budget of 3% per rail is shared, 1.5% for each level.

Clock
-----

There is one clock, ``clk``, from the south edge under the channel between
``u_slice3`` and ``u_slice2``. Each slice builds its own tree, and the top's
tree is balanced against the latency of the slices' clock pins that their
timing views give. Clock gates (``sg13g2_slgcp_1``) sit behind
``clock_gate`` and are transparent while ``scan_en`` is 1. The clock trees are
not built yet.

Port budgets
------------

The top's port budgets are the customer's. The slice budgets are derived from
this floorplan in doc/constraints.rst, one set for all four instances.
