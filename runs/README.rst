Runs
====

Every run below was made with ``make`` from the commit named in its record, on
15 cores with the thread count pinned (4 or 8). Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV derates, 0.22 ns setup uncertainty and ideal
clocks, with scan flops in. Hold is at the fast corner before any hold repair.
No run has reached detailed routing yet, so there is no DRC count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - GRT overflow
     - GRT WNS (ns)
     - Placed cells
     - Outline (um)
   * - ``trial-synth``
     - both
     - synthesis
     -
     -
     -
     -
     -
     - slice 23,904 without ABC buffers
     -
   * - ``slice-stacked-1360``
     - slice
     - global route
     - -0.588
     - -38.8
     - -0.254
     - 11,107
     - -2.59
     - 34,034
     - 1360 x 530
   * - ``slice-stacked-1520``
     - slice
     - global route
     - -0.369
     - -13.5
     - -0.253
     - 11,407
     - -2.04
     - 34,311
     - 1520 x 530
   * - ``top-spine-260``
     - top
     - global route
     - -1.339
     - -42.6
     - -1.392
     - 16,575
     - -6.69
     - 38,686
     - 2750 x 1323
   * - ``slice-sbs-480``
     - slice
     - global route
     - -0.438
     - -19.6
     - -0.270
     - 40
     - -2.70
     - 33,161
     - 1500 x 480
   * - ``slice-window-470``
     - slice
     - global route
     - -0.063
     - -0.55
     - -0.250
     - 1,728
     - -2.98
     - 26,771
     - 1500 x 470
   * - ``top-spine-290``
     - top
     - placement
     - -1.371
     - -77.9
     - -1.392
     - not reached
     -
     - 38,375
     - 3030 x 1230

GRT WNS is read on global-route parasitics before any repair on them. The
slice's GRT figures are therefore not comparable with its placed ones; the
records below say why.

trial-synth
-----------

The first synthesis of the full RTL at ``TAPS`` = 3 gave 31,592 slice cells,
of which 7,686 are buffers that ABC inserts and the flow removes before
placement, so 23,904 logic cells against the plan's 18,000. Most of the area
is the twelve complex 10 x 8 products of the filter and the three complex
12 x 8 products of the update. ``TAPS`` = 2 would remove a third of both and
give about 16,000, and ``TAPS`` = 4 about 32,000. Three taps per slice is
nearest to 18,000 and stays. The top's own logic came to about 38,700 placed
cells against an estimate of 15,000, mostly in the error loop (rotators,
derotator, slicer and the squares of the ring radii).

slice-stacked-1360 and slice-stacked-1520
-----------------------------------------

With the SRAMs stacked as first planned, global routing overflowed on Metal3,
the slice's only long horizontal layer::

    Metal3          139257        111714           80.22%            10 /  1 / 9128
    Total           290002        185432           63.94%            12 / 10 / 11107

About two thirds of the overflow lay over the SRAMs and in the 50 um channel
between them. The upper SRAM's pins face that channel, which opens only east
and west, so its nets crossed the lower SRAM. A wider slice (1520 um) and a
wider channel (80 um, 13,205 overflows) did not help. The SRAMs were moved side
by side along the north edge (design review T1).

slice-sbs-480
-------------

Side by side, the same netlist routed with 40 overflows::

    Metal3          139801        105724           75.62%             1 /  0 / 40

Placed setup was -0.44 ns. The worst path started at ``slice_index``, which
selects the filter window through a multiplexer in front of the multipliers.

slice-window-470
----------------

The selected window is now registered with the history (design review T3).
Placed setup improved from -0.44 to -0.06 ns (TNS -19.6 to -0.55 ns), and the
cell count fell to 26,771 because the multiplexer no longer sits in front of
every product. The height came out 470 um at 54% of the scanned netlist's
area, and overflow rose to 1,728. On global-route parasitics the worst path is
-2.98 ns, through two ``sg13g2_buf_1`` repeaters that placement repair chose
for a long net and that each take 1.8 ns on the routed length. Repair on the
global-route parasitics is the next step of the flow; a first version inside
an incremental global route made no progress in ten minutes and was stopped.

top-spine-290
-------------

With 290 um of spine the top's own cells fill 54.1% of it. Placed setup is
-1.37 ns, and hold at the fast corner -1.39 ns before repair. The top's paths
could not be read by unit in this run, because synthesis flattened before
mapping and the cells lost their unit names. Synthesis now maps each unit on
its own and flattens afterwards.
