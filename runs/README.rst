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
   * - ``slice-hier-480``
     - slice
     - global route, repaired
     - -0.130
     - -0.84
     - -0.269
     - 21
     - -1.298
     - 28,713
     - 1500 x 480
   * - ``top-hier-290``
     - top
     - placement
     - -0.978
     - -15.4
     - -1.379
     - not run
     -
     - 40,781
     - 3030 x 1251
   * - ``top-agc-290``
     - top
     - placement
     - -0.556
     - -11.0
     - -1.367
     - not run
     -
     - 41,140
     - 3030 x 1251
   * - ``top-halfsum-290``
     - top
     - global route, repaired
     - -0.245
     - -2.13
     - -1.379
     - 388
     - -1.110
     - 40,375
     - 3030 x 1251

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

slice-hier-480
--------------

Synthesis now maps each unit on its own and flattens afterwards, and the
global-route stage repairs on global-route parasitics and routes again.
Placed setup is -0.13 ns (TNS -0.84 ns), within 2% of the period. After
repair on global-route parasitics the worst path is -1.30 ns, with 21
overflows left::

    grt: setup WNS -1.298 ns, TNS -118.36 ns at slow, hold WNS -0.262 ns at fast
    Total           289848        149650           51.63%             1 /  0 / 21

The worst routed path is a 40-gate arithmetic path with two wires of about
1 ns each. The cells still carry no unit names after flattening, so the path
could not be assigned to a unit from the report. Closing it is the work of
the next stage, with the clock tree in place and repair after it.

top-hier-290, top-agc-290 and top-halfsum-290
---------------------------------------------

In ``top-hier-290`` the worst endpoints were the AGC's word power (-0.98 ns):
the sum of the squares of all eight sample parts, written as a chain of
bit-product additions, took 7.7 ns from the input register. The four slices'
``rst_n`` pins missed by 0.8 to 0.9 ns, because the reset came in 2.5 ns after
the clock and then crossed the die. Writing the squares as one sum of
products and giving ``rst_n`` and ``scan_en`` a budget of 1.0 ns outside the
die (doc/constraints.rst) gave -0.56 ns (``top-agc-290``), still on the word
power. Registering it as two half sums, added in the level stage, gave
-0.25 ns (``top-halfsum-290``)::

    place: 40375 cells, 509155 um2, 12.61 um2 per cell, 55.9% of the core less the macros
    place: setup WNS -0.245 ns, TNS -2.13 ns at slow, hold WNS -1.379 ns at fast

The port behaviour is unchanged, and every bench run still passes. Hold at
the fast corner (-1.38 ns) is before any hold repair. After repair on
global-route parasitics the top is at -1.11 ns with 388 overflows::

    grt: setup WNS -1.110 ns, TNS -43.28 ns at slow, hold WNS -1.365 ns at fast
    Total           670858        236168           35.20%             2 /  5 / 388

.. list-table::
   :header-rows: 1

   * - Run
     - Top setup WNS (ns)
     - TNS (ns)
   * - ``top-spine-290`` (flattened before mapping)
     - -1.371
     - -77.9
   * - ``top-hier-290`` (units mapped on their own)
     - -0.978
     - -15.4
   * - ``top-agc-290`` (sum of products, reset budget)
     - -0.556
     - -11.0
   * - ``top-halfsum-290`` (power in two half sums)
     - -0.245
     - -2.13
