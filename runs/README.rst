Runs
====

Every run below was made with ``make`` on 15 cores with the thread count
pinned (4, 6 or 8). Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
derates and 0.22 ns setup uncertainty, with scan flops in. The first table
holds the trial runs up to global routing (commit d11b834), with ideal clocks
and hold before any repair. The second table holds the runs of the first full
pass, with clock trees, which reach detailed routing and GDS.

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

First full pass
---------------

These runs were made from the RTL of commit d11b834 on the frozen outline
(slices 1500 x 480 um, spine 264.6 um, die 3030 x 1225 um). Setup and hold
come from each stage's own timing: placement estimates up to the clock tree,
global-route estimates at global routing, and the flow's nominal extraction
(OpenRCX) after detailed routing. Sign-off figures are in the records.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - GRT overflow
     - DRC
     - Cells
   * - ``slice-cts-100``
     - slice
     - clock tree
     - -1.015
     - -9.41
     - 0.040
     -
     -
     - 29,072
   * - ``slice-cts-200``
     - slice
     - clock tree
     - -0.026
     - -0.18
     - 0.040
     -
     -
     - 29,430
   * - ``slice-route``
     - slice
     - detailed route
     - -0.886
     - -37.7
     - 0.015
     - 112
     - 0
     - about 29,600
   * - ``slice-final``
     - slice
     - GDS, ``signoff run``
     - -1.338 (sign-off)
     - -75.7
     - -0.003
     - 112
     - 0
     - 29,521
   * - ``top-channel-rows``
     - top
     - global route
     - -4.027
     - -137.3
     - -0.383
     - 7,072
     -
     - 40,564
   * - ``top-early``
     - top
     - detailed route
     - 0.010
     - 0.0
     - 0.038
     - 0
     - 0
     - about 41,800
   * - ``top-final``
     - top
     - GDS, ``signoff run``
     - -0.496 (sign-off)
     - -2.76
     - 0.037
     - 0
     - 0
     - 41,637

slice-cts-100 and slice-cts-200
-------------------------------

The first clock tree, with buffers every 100 um, put the slice's registers
0.88 to 2.08 ns behind the clock pin. Setup repair after the tree then strung
37 ``rebuffer`` cells in series on a side branch of one path, which became the
worst path at -1.01 ns::

    4.15 ^ rebuffer14973/X (sg13g2_buf_1)
    ...
    8.21 ^ rebuffer14937/X (sg13g2_buf_1)

With buffers at most 200 um apart the registers sit 1.31 to 1.51 ns behind
the pin, and the SRAM clocks at 1.46 ns, so the skew fell to 0.2 ns. The
clock stage now removes every string of three or more rebuffer cells after
the first repair and repairs again without buffering::

    repair: removing 120 rebuffer cells in chains
    cts: setup WNS -0.026 ns, TNS -0.18 ns at slow, hold WNS 0.040 ns at fast, 0.052 ns at slow

Hold is repaired at both corners, 170 buffers, most of them on the SRAM
inputs, which need about 0.8 ns of hold at the slow corner. The same removal
after global routing crashed the resizer (signal 11), so the global-route
stage sizes gates only.

top-channel-rows and top-early
------------------------------

With rows in the 30 um channels, the placer filled them with logic and
global routing overflowed 7,072 times, most of it in both channels and along
the south edge, on the ``scan_in`` and ``scan_out`` nets of the south-edge
feed (1,486 and 981 of the overflowing gcells). The top now keeps rows in the
spine only (254 rows removed), and the same netlist routes globally without
overflow::

    Total           610575        238719           39.10%             0 /  0 /  0

The run ``top-early`` was built from the slice's views of its clock-tree
database (``slice-cts-200``), so that the top's flow could be run while the
slice was routed. Its tree puts the slice pins at 1.15 to 1.25 ns and their
registers 0.06 to 0.16 ns after the spine's mean of 2.46 ns. Detailed routing
ended with no violation, and the extracted top met setup (+0.010 ns) and hold
(+0.038 ns). Flat timing on the placed databases showed a slice register that
drove both a coefficient and the long wire to the top's ``scan_out`` pin,
which the slice's own timing saw as 30 fF, and which cost -1.08 ns inside the
slice. Every net that leaves a slice is now driven by a buffer at the slice
pin (451 buffers), which ``top-early`` already has.

slice-route
-----------

Global routing left 112 overflows, spread over the middle of the slice on
Metal3. Detailed routing started at 11,182 violations and ended with none
after fourteen iterations, mostly Metal2 spacing and shorts at the pins::

    Metal Spacing     1416     44      7
    Short             1266   1078     70

The flow's extraction read -0.886 ns of setup and +0.015 ns of hold. A full
``signoff run`` on this database read -1.338 ns of setup and -0.003 ns of hold
(two SRAM data inputs at the fast corner), and failed these checks besides:

- 9,210 Metal2 and 620 Metal3 minimum-area errors. The final stage extracted
  before it wrote the database, and extraction drops the router's patches.
  The final stage now writes first, and the ECO stage extracts in a session
  of its own.
- 20 nets over the antenna ratio on Metal3 (up to 347 against 200).
- Seven clock pins with 278 ps of slew at the typical corner (limit 150), all
  on one leaf net of 570 um.
- Equivalence and the RTL check, which compared the scan paths. The scan that
  the flow inserts is now listed under ``[[inserted]]``.

ECO on the routed databases
---------------------------

The ECO stage repairs on the extracted wires with 0.45 ns of setup margin and
0.05 ns of hold margin, because sign-off's slow corner reads about 0.45 ns
worse than the flow's nominal extraction and its fast corner takes 12% less
wire capacitance. It took four attempts to run:

- The resizer needs global routes for the nets it changes (RSZ-0074), which a
  routed database does not hold, so the stage routes globally first.
- Repair of antennas on the detailed routes, followed by a second detailed
  route, stopped with DRT-0352 (congested guides) after 45 diodes. The stage
  no longer repairs antennas.
- ``repair_clock_nets`` with a 150 um limit inserted ``sg13g2_buf_1`` cells
  into the clock trees (281 in 153 nets at the top), and the top's registers
  then sat up to 6.7 ns behind the clock pin (-2.29 ns of setup). It is no
  longer called, so the slice's long leaf net stays.
- The router reads its own off-grid pin access back as non-orthogonal wires
  (DRT-1010) and reroutes those nets, which is harmless but slow.

slice-final
-----------

The slice's final database is the routed one of ``slice-route``; the final
stage now writes the database before it extracts. A full ``signoff run``
passed 24 checks, LVS, DRC, routing, the grid and the IR drop (0.153%) among
them, and failed four::

    SIGNOFF FAIL tap_slice (not signed off): 24 passed; failed: antenna, slack, clocks, electrical

- slack: setup -1.338 ns on 198 endpoints of the coefficient update, hold
  -0.003 ns on two SRAM data inputs at the fast corner.
- antenna: 20 nets, worst ratio 347 against 200.
- clocks: 278 ps of slew on seven clock pins of one leaf net at typical.
- electrical: three pins over the slew limit and six over the capacitance
  limit at the slow corner.

The ECO run on this database (sizing on the extracted wires with 0.45 ns of
margin, hold buffers, rerouting of 1,166 nets) predicted -0.16 ns with the
margin but read -2.56 ns and -0.24 ns of hold after the reroute, because a
new fanout buffer's net and a clock leaf took long detours through the
crowded middle of the slice. The pass keeps the database before the ECO.

top-final
---------

The top was built again from synthesis on the routed slice's views, with one
row of the spine kept clear of each slice row. In ``top-early`` the spine's
outermost rails lay on the slice edge, touched the slices' Metal1
obstruction (four shorts at sign-off) and got no via to the straps, and the
static drop on them reached 7.7% of VDD. The top's tree now puts the slices'
registers 0.003 to 0.050 ns after the spine's mean of 2.698 ns::

    clock: u_slice0 pin at 1.306 ns, registers at 2.743 ns, +0.044 ns from the spine's mean 2.698 ns
    clock: u_slice3 pin at 1.265 ns, registers at 2.702 ns, +0.003 ns from the spine's mean 2.698 ns

Global routing had no overflow, detailed routing ended with no violation, and
the flow's extraction read -0.208 ns of setup and +0.041 ns of hold.
A full ``signoff run`` of the top passed placement, grid, routing, IR
(0.18% on VDD, so 0.33% with the slice's 0.153%), clocks, equivalence and
the netlist simulations, and failed these::

    FAIL  antenna      0 of 1 items passed, 37 s
    FAIL  electrical   16 of 19 items passed, 68 s
    FAIL  slack        29 of 30 items passed, 69 s
    FAIL  rtl          5 of 6 items passed, 219 s
    ERROR lvs          10 of 11 items passed, 308 s

Setup misses by 0.496 ns on 24 endpoints, the slicer's configuration
registers behind their clock gate. Hold is met (+0.037 ns). LVS could not
judge the slice instances, because the configuration named no GDS for the
slice macro; with it named, ``signoff run --only lvs`` passes 10 of 10 items.
The RTL check finds 119 registers whose next state differs, all behind 73 RTL
registers that synthesis merged or recoded. Two nets break the antenna rule,
eight pins exceed the capacitance limit, and 84 output ports have no port
buffer. The design rule check of the whole
die was stopped after 82 minutes with one of its eight rule decks
unfinished; the seven others found no violation. The run therefore has no
DRC result and no verdict, and the checks after it (levels, goals and the
record of figures) did not run.

Flat timing of ``slice-final`` and ``top-final`` together, on the parasitics
that sign-off extracted, gives -1.346 ns of setup (inside ``u_slice1``, the
slice's own worst path) and -0.014 ns of hold at an SRAM input. The clock
reaches the registers of every level within 0.25 ns of each other at the slow
corner. Of the slice ports, the partial sums (4.9 ns outside against 2.5),
``rst_n`` (3.7 ns against 2.5, with -0.52 ns of flat slack), the scan ports in
mission mode, the error inputs of the far slices and some configuration
inputs miss their budgets, 45 port buses in all (doc/constraints.rst).

Second pass
-----------

These runs rebuilt the slice from synthesis with the same RTL (commit
d11b834) after the first sign-off runs. Timing from here on is read on wires
with sign-off's capacitance scale (see ``slice-corner-scale``), so the flow's
figures after routing equal sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - GRT overflow
     - GRT WNS before / after repair (ns)
     - DRC
   * - ``slice-corner-scale``
     - slice
     - global route (stopped)
     - -2.155
     - -215.7
     - -0.014
     - 87
     - -1.721 / -0.686
     -
   * - ``slice-incremental``
     - slice
     - GDS, ``signoff run``
     - -0.959 (sign-off)
     - -41.0
     - 0.035
     - 87
     - -1.721 / -1.306
     - 0
   * - ``slice-metal1``
     - slice
     - detailed route (stopped)
     -
     -
     -
     - 155
     - -1.302 / -1.226
     - 20
   * - ``top-incremental``
     - top
     - GDS, ``signoff run``
     - -1.562 (sign-off)
     - -11.8
     - 0.037
     - 0
     - -1.032 / -1.152
     - 0

slice-corner-scale
------------------

Sign-off extracts with the kit's nominal rules and scales the capacitance by
1.12 at the slow corner and by 0.88 at the fast corner (its SPEF files carry
``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``). The flow had timed every stage
at nominal capacitance, which is why the routed slice read -0.886 ns in the
flow and -1.338 ns at sign-off, and why two SRAM inputs missed hold by 3 ps at
the fast corner only at sign-off. The flow now sets each corner's layer and
wire capacitance with that scale, and the final stage and the abstracts read
a copy of the SPEF for each corner with the scaled unit line.

The same run made these changes, each from a path of the first pass:

- The slice's port budgets were derived again from flat timing
  (doc/constraints.rst). The partial sums now have 5.0 ns outside the slice
  instead of 2.5 ns, the error inputs 3.1, the configuration inputs 3.0,
  ``rst_n`` and ``scan_en`` 4.0, and the scan ports in mission mode 3.5.
- The flow repairs to a maximum slew of 0.9 ns instead of the kit's 2.5 ns.
  On the first pass, gates of size 1 drove up to 600 um of Metal3 with 1.3 to
  1.8 ns of slew and took over a nanosecond each on the worst paths::

      2  140.5886    1.8127    1.4528    4.9076 ^ _34562_/Y (sg13g2_a21oi_1)

- Global routing routes the 10% most critical nets first. The net above,
  244 um long between its pins, was routed 599 um, 347 um of it on Metal4,
  because Metal3 was full where it ran.
- Clock leaf nets are split where a register sits more than 150 um from its
  leaf buffer (9 nets in the slice), which removes the 570 um leaf net.
- Repair at global routing may buffer, with 20% margin on slew and
  capacitance, and repairs hold with 0.06 ns of margin.

Before repair the slice read -1.721 ns on global routes; repair reached
-0.686 ns. The stage then routed every net again around the repaired cells,
and that second route put other nets on new detours: -2.155 ns. The run was
stopped during detailed routing.

slice-incremental
-----------------

Global routing now keeps its routes after repair and reroutes only the nets
that legalizing moved (``global_route -start_incremental`` around
``detailed_placement``), as the stock flow does. Running the repair itself
inside the incremental mode made ``repair_design`` crawl (no progress after 15
minutes), so repair runs outside it. A second round of setup repair after the
antenna diodes stopped with EST-0104 (inconsistent parasitics state) and was
taken out. After detailed routing the flow now repairs antennas on the
detailed routes, with the fill taken out so that diodes find free sites, and
routes again (one round, 20 nets to none, four minutes). The full
``signoff run`` read::

    OPEN  slack        29 of 30 items passed, 116 s
          fail setup/func/slow_1p08V_125C: -0.9593 ns (at least 0), _50007_/Q to _49871_/D; 152 of 1808 endpoints miss

The flow's own final timing read -0.959 ns as well. Antennas, clocks, hold,
slew and capacitance now pass. The worst paths are the coefficient
accumulate: the step register (``product_step``) fans out to the shifters of
all six accumulators, followed by the 23-bit subtraction and saturation, and
the accumulators sit behind their clock gate, whose branch the tree builder
clocks about 0.2 ns before the free-running registers that launch the path.
The electrical check found a new miss: 94 slice ports meet logic with no
buffer between (the first pass had repair buffers on most of them).

slice-metal1
------------

The requirements allow slice signals on Metal1, and Metal1 runs horizontally
like Metal3, so this run gave the router Metal1 with a global-route
adjustment of 0.7. Metal1 added only 5,343 gcell tracks against 139,801 on
Metal3, but global routing read -1.302 ns before repair (against -1.721) and
-1.226 ns after. Detailed routing did not converge: it held 20 violations
from the seventh to the eighth iteration, against none at the same point
without Metal1, and was stopped. Slice signals stay on Metal2 to Metal4.

top-incremental
---------------

The top was built again from synthesis on the views of ``slice-incremental``,
with the flow changes above. Synthesis now names every register after the
wire it drives, and the comparison with the RTL, which had found 73 RTL
registers without a partner, passes. A buffer now sits at each of the 157
input and output ports, and the electrical check passes. The tree builder's
leaves were split in 54 nets. Global routing had no overflow, and detailed
routing ended with no violation after one round of antenna repair.

The full ``signoff run`` passed 27 checks, among them antennas, electrical,
the RTL comparison, LVS, IR (0.31%, 0.43% with the slice's 0.12%), clocks,
the netlist simulations and the design rule check of the whole die (47
minutes, every deck clean). It left setup and the ``levels`` check open,
the latter because the slice's own run is OPEN::

    OPEN  slack        29 of 30 items passed, 97 s
          fail setup/func/slow_1p08V_125C: -1.562 ns (at least 0), u_input/input_sample[0]$_DFF_P_/Q to u_timing/product[0][15]$_DFF_P_/D; 28 of 5620 endpoints miss, by 11.79 ns in all
    PASS  drc          3 of 3 items passed, 2797 s
    SIGNOFF FAIL jaluit_eq (not signed off): 27 passed; failed: rtl; open: slack, levels

The verdict was FAIL only because signoff/pending still held the row of the
RTL comparison, which passed. With that row removed, a second full run on
the same databases (commit 11f62fb) passed 29 checks, the record of figures
among them, and ended::

    PASS  drc          3 of 3 items passed, 2608 s
    SIGNOFF OPEN jaluit_eq (not signed off): 29 passed; open: slack, levels

The worst paths run from the input unit's sample registers into the products
of the timing-error detector: 7.75 ns of logic, launched 0.31 ns after the
capture clock. The next are the vectoring iterations of the error loop. The
placed top read -0.383 ns, global routing -1.148 ns after repair, and the
detailed routes lost another 0.41 ns on the same path.

Flat timing of ``slice-incremental`` and ``top-incremental`` on sign-off's
parasitics gives -1.562 ns of setup (the top's own path) and +0.016 ns of
hold. ``rst_n`` now meets its budget with +0.25 ns of flat slack. Four port
groups still exceed their budgets by 0.03 to 0.42 ns, all with positive flat
slack (doc/constraints.rst). The slices' registers sit at 2.59 to 2.70 ns and
the top's at a mean of 3.07 ns, so the two levels are 0.37 to 0.48 ns apart,
against 0.003 to 0.05 ns in the top's own estimate after its tree.

The scan shift runs flushed all 6,059 flops of both levels. The four-state
reset runs failed on the new slice netlist. In the slice alone,
``scan_out[2]`` is unknown every eighth cycle from cycle 16. That chain now
ends on the update product register ``u_update/product_imag[0][44]``, which
multiplies SRAM words that the idle inputs never write. In the top,
``sym_data_o`` is unknown from cycle 45. With the previous slice netlist
(``slice-final``) and the new top netlist the top's run passes, and the
testbench passes on both final netlists in sign-off's gate-level runs. With
the cells' specify delays (Icarus ``-gspecify``, run by hand) the slice's
``scan_out[2]`` is unknown only at cycles 16 and 18, so the rest was a race
of the zero-delay run, and the top's ``sym_data_o`` is still unknown from
cycle 41. Probes in the top's run show the slices' partial sums turning
unknown at cycle 42 while the chain input, the hold, the store window and an
accumulator are defined. The cause is not yet found, and both runs stand as
misses in signoff/pending.

A strict antenna check then run on the top's GDS, slices inside, with a
run-time copy of the kit's deck that counted a diode only where it joined the
net at or below the summed layer, marked two cell inputs of ``u_slice0`` with
cumulative Metal4 ratios of 205.4 and 201.3 against 200, and on the first
pass's GDS it had marked 88. The project has since dropped that check.
``make targets`` met nine targets and missed the outline (2.47:1); the final
layouts fill 69.5% of the slice and 71.2% of the spine.


Flat port summary
-----------------

``flat_ports.txt`` in this folder is an excerpt of the summary that ``make
flat-timing`` writes, from ``slice-incremental`` with ``top-incremental`` at
commit b8c6744. It gives the worst slice port of each port group and instance
in mission mode at both corners, and the scan ports, ``rst_n`` and ``scan_en``
in scan shift. The full table has 3,840 rows, every port bit of every instance
in each of the four sessions. Against the records above, it adds two small
misses that the earlier summary did not name: ``scan_in[1]`` of ``u_slice3``
at 3.509 ns against 3.5 at slow, and three partial-sum bits of ``u_slice2``
up to 24 ps under the hold budget at fast.

slice-port-buffers
------------------

The tree stage of ``slice-incremental`` was run again from its placed
database with the slice port buffers (``flow/tap_slice/ports.tcl``).
``buffer_ports`` put in 237 buffers, and the three inputs that repair had
already given a single fanout buffer (``scan_en``, ``rst_n`` and one
``slice_index`` bit) needed none of their own. ``make ports-slice`` found all
240 signal ports buffered. The tree stage read -0.728 ns before repair and
-0.763 ns after (TNS -13.65 ns), against -0.484 and -0.167 ns without port
buffers, with the worst paths still in the coefficient accumulate.

Global routing then read -1.540 ns before repair. Repair reached -0.698 ns,
but after hold repair and the incremental reroute the stage read -5.893 ns
(TNS -206.4 ns). The worst path runs through a string of 15 ``rebuffer``
cells (3.4 ns) that setup repair left on the accumulate path, the failure
that ``remove_buffer_chains`` removes at the tree stage and that the global
route stage does not remove. The run was not taken further, so the port
buffers are not yet on a routed slice.

top-antenna-figures
-------------------

The top of ``top-incremental`` was built again from synthesis on slice views
written with antenna figures, from the routed slice of
``slice-incremental``. At global route, ``check_antennas`` and
``repair_antennas`` read:

.. list-table::
   :header-rows: 1

   * - Slice abstract
     - Diodes at the slice edges
     - Nets over the rule
     - Of them at a slice pin
     - Diodes added by repair
     - Nets after repair
   * - no figures
     - 964
     - 12
     - 0
     - 10
     - 0
   * - no figures
     - none
     - 32
     - 0
     - 36
     - 0
   * - figures
     - 964
     - 12
     - 0
     - 10
     - 0
   * - figures
     - none
     - 54
     - 39
     - 56
     - 0

Without figures the check never sees a slice pin. With them, 39 nets of the
error and configuration broadcasts break the rule at slice inputs
(cumulative ratios up to about 2,100 against 200), and repair clears all of
them with one diode a pin. The flow now builds the top this way. Its routed
top had 3 nets and then 1 over the rule on the detailed routes, which two
rounds of repair cleared with 6 diodes (62 in all, against 977 before), with
no routing rule violation. ``signoff run --only antenna`` on it, with the
figured abstract as the slice's LEF, passed 1 of 1 items. Setup at the final
stage read -1.321 ns (TNS -10.22 ns) and hold +0.045 ns.

Cell growth
-----------

``make growth-slice`` and ``make growth-top`` on the checkpoints of
``slice-incremental`` and ``top-incremental`` give the share of the core
less the SRAMs (slice) and of the spine (top) that each class takes. Logic
keeps its instance count from the scanned netlist on, so its growth is the
sizing done by repair.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice, scanned (%)
     - Slice, final (%)
     - Top, scanned (%)
     - Top, final (%)
   * - logic from synthesis
     - 51.54
     - 52.19
     - 52.97
     - 53.31
   * - scan over plain flops
     - 2.52
     - 2.52
     - 4.68
     - 4.68
   * - design repair
     -
     - 8.30
     -
     - 5.42
   * - clock tree
     -
     - 2.34
     -
     - 3.45
   * - tie cells
     - 0.00
     - 2.05
     - 0.00
     - 2.35
   * - timing repair
     -
     - 1.22
     -
     - 0.64
   * - hold buffers
     -
     - 0.74
     -
     - 0.36
   * - antenna diodes
     -
     - 0.13
     -
     - 0.66
   * - port buffers
     -
     -
     -
     - 0.31
   * - clock gates
     - 0.02
     - 0.02
     - 0.06
     - 0.06
   * - total
     - 54.09
     - 69.51
     - 57.71
     - 71.24

Design repair (``place``, ``fanout``, ``wire`` and ``load_slew`` buffers,
4,253 in the slice and 4,755 at the top) is the largest addition, most of it
from the repair inside timing-driven placement. The tie cells come from
placement, which gives every flop without a reset and every tied SRAM pin its
own tie cell in place of the single one from synthesis.

Third pass
----------

The third pass sets ``TAPS`` from measured counts, stacks the slice's SRAMs
for a die of about 2:1, and moves the work of the slowest stages. Its runs
were made on commits from 8e4ff97 on, at 4 threads for the trials and 8 for
the builds.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Placed WNS (ns)
     - GRT overflow
     - GRT WNS before / after repair (ns)
     - GRT TNS after repair (ns)
     - Outline (um)
   * - ``trial-synth-2``
     - slice
     - synthesis
     -
     -
     -
     -
     -
   * - ``slice-proto-west``
     - slice
     - global route
     - -0.675
     - 5,976
     - -2.233 / not run
     -
     - 1210 x 460
   * - ``slice-proto-centre``
     - slice
     - global route
     - -1.083
     - 15,185
     - -2.921 / not run
     -
     - 1210 x 460
   * - ``slice-proto-sbs``
     - slice
     - global route
     - -0.194
     - 4,815
     - -1.787 / not run
     -
     - 1500 x 380
   * - ``slice-stack-west``
     - slice
     - global route
     - -0.341
     - 2,901
     - -2.491 / -1.712
     - -55.4
     - 1240 x 480
   * - ``slice-stack-centre``
     - slice
     - global route
     - -0.075
     - 6,362
     - -1.981 / -1.688
     - -42.9
     - 1240 x 480
   * - ``slice-sbs-1500``
     - slice
     - global route
     - -0.078
     - 2,298
     - -2.218 / -4.476
     - -259.3
     - 1500 x 390

trial-synth-2
~~~~~~~~~~~~~

The slice was synthesized at ``TAPS`` = 2 with the flow's own synthesis and
counted as ``trial-synth`` counted, cells of the mapped netlist less the
buffers that ABC inserts and the flow removes (RSZ-0026 in netlist.log):

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - ABC buffers
     - Count
     - Off 18,000
   * - ``TAPS`` = 3, RTL of the second pass
     - 25,504
     - 1,846
     - 23,656
     - 5,656
   * - ``TAPS`` = 2, same RTL
     - 16,341
     - 1,041
     - 15,300
     - 2,700

Two taps come nearest to 18,000, so ``TAPS`` is 2. At two taps the
error-lane window is 32 bits, and synthesis removed the upper SRAM, whose
outputs nothing read. The store now holds the whole window of both lanes in
the 64-bit word, and the error's lane (``err_lane_i``, from the top's
broadcast register) selects the lane's samples at the read data register. The
slice of the final RTL counts 16,642 cells (17,851 less 1,207 ABC buffers).

slice-proto-west, slice-proto-centre and slice-proto-sbs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first two-tap netlist, with the lane select in the product stage, was
placed with the SRAMs stacked at the chain-input end, stacked at the middle
with a channel open both ways, and side by side. The pins stayed where the
side-by-side plan put them, so in both stacked runs the chain input and the
middle pins lay under the SRAM pair. Two thirds of the overflow lay over the
SRAMs, from nets that crossed them between those pins and the logic. The pin
script now places pins only on the stretches of the south edge that no SRAM
covers, and the later runs use it. The worst placed path of all three ran
from the error lane register through a buffer tree of 1.6 ns to the lane
multiplexers, which the final RTL moved to the read data register.

slice-stack-west, slice-stack-centre and slice-sbs-1500
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final slice RTL was placed and routed globally in the three
arrangements. The channel of each stacked pair was sized from the SRAM net
count before the run (148 nets, at 60% of the 85% of Metal3 that global
routing keeps: 143.64 um with one opening, 83.16 um with two)::

    macros: 148 SRAM nets, 1 opening(s), channel 143.64 um
    pins: 242 ports over 503 um of free edge, pitch 1.92 um

The pair at the chain-input end routed with 2,901 overflows against 2,298
side by side, and the centred pair with 6,362, most of it in the logic
between the split pin groups. After repair at global route the stacked pairs
read -1.71 and -1.69 ns, while side by side read -4.48 ns: its repair had
strung 2 to 28 ``rebuffer`` cells on single paths (28 in the centred run).
Global-route repair now sizes and swaps only (``-skip_buffering``). The pair
at the chain-input end is kept, because it has the lower overflow of the two
stacked arrangements and timing no worse than side by side. Its worst path
after repair runs from a read data register in the channel into the update's
product registers, whose gated clock arrives 0.36 ns before the launching
register's.

slice-third and top-third
~~~~~~~~~~~~~~~~~~~~~~~~~

The build of the frozen RTL (commit 1dcabaf) with the stacked floorplan
reached global routing of the slice and the floorplan stage of the top. The
slice's tree stage read -0.467 ns (TNS -1.45 ns) with the port buffers in, and
global routing -2.926 ns before repair::

    clock: u_update\/u_product_gate\/u_cell clocks 82 registers -0.062 ns before the mean 1.537 ns, setup slack -2.926 in, 2.780 out, 5 delay buffers

The step was meant to give the product registers, whose outputs feed the
shift stage with 2.8 ns to spare, five delay buffers ahead of their clock
gate, and to delay each slice's clock pin at the top in the same way. All
three attempts of the stage stopped: once in the placer (SIGFPE in
``pointOffMacro`` on the first buffer insertion of a session) and twice with
EST-0104 (inconsistent parasitics state) around the incremental reroute of the
new buffers. The step was taken out of the flow again, so the gated branch of
the product registers and the clock offset between the levels stay open. The top's floorplan stage, on a slice abstract of the same placement,
gave::

    floorplan: 2510 x 1274 um die, spine 313.74 um, 453934 um2 of own cells, 57.6% of the spine

Neither level has yet been routed or signed off with this RTL, so the
sign-off figures of the README are still those of the second pass.

With the step taken out, the slice's global-route stage of the landed flow
(commit ec41842) completes::

    grt after repair: setup WNS -1.851 ns, TNS -47.04 ns at slow, hold WNS 0.063 ns at fast, 0.138 ns at slow
    grt: setup WNS -1.851 ns, TNS -47.24 ns at slow, hold WNS -0.076 ns at fast, 0.153 ns at slow

with 2,883 overflows before repair. The worst paths still end at the product
registers, and the antenna diodes added after repair took hold at the fast
corner to -0.076 ns. Detailed routing was not started.

Fourth pass
-----------

The fourth pass routes both levels of the two-tap design for the first time.
Its runs were made on commits from 99e0b39 to 7bcb1c8, at 6 or 8 threads, in
folders of their own; the release run is listed last.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Placed WNS (ns)
     - Tree WNS (ns)
     - GRT overflow
     - GRT WNS before / after repair (ns)
     - Routed WNS before ECO, TNS (ns)
   * - ``slice-stack-west`` routed
     - slice
     - detailed route, stopped
     - -0.341
     - -0.467
     - 2,883
     - -2.926 / -1.851
     -
   * - ``slice-gate-skew``
     - slice
     - global route
     - -0.341
     - -0.006
     - 2,850
     - -2.559 / -1.927
     -
   * - ``slice-flush``
     - slice
     - detailed route
     - -0.101
     - +0.135
     - 6
     - -0.779 / -2.037
     - not extracted
   * - ``slice-fourth``
     - slice
     - ECO, GDS
     - +0.018
     - +0.237
     - 3
     - -1.055 / -1.405
     - -1.584, -8.56
   * - ``top-fourth``
     - top
     - ECO
     - -0.051
     - -0.227
     - 0
     - -0.769 / -0.782
     - -0.181, -0.77

slice-stack-west routed
~~~~~~~~~~~~~~~~~~~~~~~

The landed third-pass slice (2,883 overflows) was given to detailed routing
at 8 threads. After six iterations it still had 1,982 violations (13,365,
6,070, 5,045, 2,310, 2,063, 1,982) and was stopped as not converging.

slice-gate-skew
~~~~~~~~~~~~~~~

``flow/clock_gates.tcl`` gives a clock gate delay buffers at the tree stage,
before repair, when its registers miss setup and the paths they launch have
slack. On the third-pass floorplan::

    clock: gate u_update\/u_product_gate\/u_cell, 82 registers at 1.419 ns, setup slack -0.915 ns in and 4.212 ns out, 5 delay buffers
    clock: gate u_update\/u_product_gate\/u_cell now clocks its registers at 1.928 ns, setup slack -0.457 ns in
    cts: setup WNS -0.006 ns, TNS -0.01 ns at slow, hold WNS 0.041 ns at fast, 0.164 ns at slow

The tree stage went from -0.467 to -0.006 ns, but global routing still read
-1.927 ns after repair. Its worst path zigzagged over 600 um: from a read
data register at (575, 34) to (666, 257), back to (287, 234), to the south
edge at (223, 11) and along it to (72, 11). The congestion map put two thirds
of the 2,850 overflows over the lower SRAM and in the 42 um strip of rows
below it (x 0 to 700 um, y 0 to 180 um), where the overflow read capacity 0:
the strip's nets could leave only along the strip, and with Metal2 to Metal4
as the slice's signal layers nothing crosses an SRAM.

slice-flush
~~~~~~~~~~~

The lower SRAM goes against the core's south edge (``flow/tap_slice/macros.tcl``),
which removes the strip and widens the channel to 188.11 um against the
143.64 um that its nets need::

    macros: 148 SRAM nets, 74 store registers, channel 188.11 um against 143.64 um needed
    macros: SRAMs at x 5.28, y 332.64 (R0) and 7.56 (MX)

Global overflow fell from 2,850 to 6, and detailed routing converged to no
violation. Global-route slack read -0.779 ns before repair and -2.037 ns
after it. A fresh global route of the repaired database read -1.145 ns, and
sorting its 144 failing endpoints by start showed the cause of most of the
loss: 66 start at ``scan_en``, which the flow timed for setup within the
mission clock, 15 at ``rst_n`` (-0.567 ns, a ``nor3_1`` driving 0.07 pF), and
the worst register path was -0.49 ns. This run's routed database was
overwritten by a build with the previous scripts before it was extracted, so
it has no routed figure.

slice-fourth
~~~~~~~~~~~~

The flow now times ``scan_en`` for hold only (doc/constraints.rst). A full
second global route after repair was tried once and read -1.571 ns against
-1.405 ns for the incremental routes (it left a repaired path's ``inv_1`` on a
longer route), so the incremental routes stay::

    place: 20104 cells, 228789 um2, 11.38 um2 per cell, 60.4% of the core less the macros
    place: setup WNS 0.018 ns, TNS 0.00 ns at slow, hold WNS -0.258 ns at fast
    cts: setup WNS 0.237 ns, TNS 0.00 ns at slow, hold WNS 0.040 ns at fast, 0.052 ns at slow
    grt: setup WNS -1.405 ns, TNS -13.17 ns at slow, hold WNS 0.062 ns at fast, 0.079 ns at slow
    route: 2 rounds of antenna repair on the detailed routes
    route: 0 routing rule violations
    eco before repair: setup WNS -1.584 ns, TNS -8.56 ns at slow, hold WNS -0.024 ns at fast, -0.050 ns at slow

The ECO stage's resizer could not run on the routed database. Reading the
nets it changes from global routes it stopped on a net in the top row of
cells::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_34537_/Q' and net 'coefficient_imag\[17\]' at grid (968400, 464400): found route to 1 pins, expected 2

and with placement estimates for those nets beside the extracted wires it
stopped with EST-0104 (inconsistent parasitics state). Leaving that net and
its driver untouched (``set_dont_touch``) did not help: the same error came
back nine times. The stage now sizes by itself on the extracted wires: on
each path within 0.45 ns of failing, each driver whose stage takes more than
0.3 ns goes one size up, in rounds, and each endpoint that misses hold gets a
delay cell::

    eco sizing round 1, 65 cells one size up: setup WNS -0.940 ns, TNS -3.01 ns at slow, hold WNS -0.024 ns at fast, -0.050 ns at slow
    eco sizing round 2, 11 cells one size up: setup WNS -0.828 ns, TNS -2.46 ns at slow, hold WNS -0.024 ns at fast, -0.050 ns at slow
    eco after 81 size changes and 12 hold cells, new nets unextracted: setup WNS -0.828 ns, TNS -2.48 ns at slow, hold WNS 0.023 ns at fast, 0.051 ns at slow

Rerouting only the 166 nets of the changed cells, inside the routed slice,
detoured them around the other nets' wires: 11 mm more wire, one 107 um net
routed at 1,122 um, and the final stage read -2.336 ns. The stage now
reroutes every signal net on fresh global routes.

top-fourth
~~~~~~~~~~

The top on an abstract of ``slice-fourth``'s routed database, before its ECO.
The slice's registers came out 0.38 to 0.43 ns before the spine's at the tree
stage, because the tree builder sees a slice's clock pin as one sink and not
the 1.43 ns inside it. ``flow/jaluit_eq/clock.tcl`` now puts delay buffers
ahead of each slice's clock pin::

    clock: u_slice0 before pin at 1.608 ns, registers at 3.037 ns, -0.428 ns from the spine's mean 3.465 ns
    clock: u_slice0 gets 4 delay buffers
    clock: u_slice0 after pin at 2.017 ns, registers at 3.446 ns, -0.017 ns from the spine's mean 3.463 ns
    clock: u_slice1 after pin at 1.989 ns, registers at 3.418 ns, -0.044 ns from the spine's mean 3.463 ns
    cts: setup WNS -0.227 ns, TNS -0.77 ns at slow, hold WNS 0.040 ns at fast, 0.163 ns at slow
    grt: setup WNS -0.782 ns, TNS -11.45 ns at slow, hold WNS 0.051 ns at fast, 0.221 ns at slow
    route: 0 routing rule violations
    eco before repair: setup WNS -0.181 ns, TNS -0.77 ns at slow, hold WNS 0.045 ns at fast, 0.202 ns at slow

On the extracted wires two slices were early again, and the ECO's clock step
measured and balanced them::

    eco: u_slice1 registers -0.293 ns from the spine's mean 3.438 ns, 3 delay buffers
    eco: u_slice3 registers -0.255 ns from the spine's mean 3.438 ns, 3 delay buffers
    eco: u_slice1 registers now -0.002 ns from the spine's mean, on estimates for the new nets

The spine's registers sit 3.4 ns after the clock pin: the tree builder put
17 delay buffers at the root of the register tree, and the cause was not
traced in this pass. The long insertion costs the spine OCV derating on its
unshared branches and is open.
