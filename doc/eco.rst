Engineering changes
===================

Both levels carry spare cells in their base layers, so that a late fix of the
function can be made in metal and vias alone. This page gives the spare
clusters, how the flow keeps them, and how a metal-only ECO uses them. The
functional ECO of release 1.2, which had no spares to use, follows at the end.

Spare cells
-----------

Mix of a cluster
~~~~~~~~~~~~~~~~

A cluster holds the gates that a small fix of this design needs, next to
each other. The mix follows the functional change of release 1.2, whose
netlist diff (``flow/eco_diff.py``) added 845 gates and 77 flops: 203
``nand2_1``, 99 ``inv_1``, 93 ``nor2_1``, 68 ``xnor2_1``, 62 ``nand2b_1``, 57
``o21ai_1``, 48 ``a21oi_1``, 41 ``nand2_2``, 33 ``xor2_1``, 31 ``nand3_1`` and
16 ``mux2_1`` made 751 of the 845 gates. The design's own netlists have the same
leaders (in the slice of release 1.3, 3,686 ``nand2_1``, 1,868 ``xnor2_1``,
1,672 ``inv_1``, 1,377 ``nor2_1`` and 1,077 ``a21oi_1``), and 972 of the
slice's 978 flops are ``sg13g2_sdfrbpq_1``, the scan flop with reset.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - one more register stage of a control bit, a delayed valid or enable
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 3, 2
     - any small function, the most common gates of both netlists
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1, 1
     - one more term in an enable or a clear
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_nand3_1``
     - 1, 1, 1
     - a term with a qualifier, for example ``valid & (a | b)``
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1, 1
     - a changed polarity under a condition, a parity or compare bit
   * - ``sg13g2_inv_1``
     - 2
     - an inverted polarity
   * - ``sg13g2_mux2_1``
     - 1
     - a select between two sources or a changed constant under a mode
   * - ``sg13g2_buf_4``
     - 2
     - the long out leg of a fix (see below)
   * - ``sg13g2_tielo``
     - 6
     - the spares' 44 inputs, eight at most on each, the kit's fanout limit
   * - ``sg13g2_tiehi``
     - 1
     - open, for a used flop's reset and for a changed constant

A cluster is 26 cells and 347 um2. No clock gate is in the mix. Every gated
group of this design already has its gate, and an added enable term goes
into that gate's enable with the AND and OR spares. A new gate would need a
new branch of the tree, which a metal-only change can make only by hanging
the gate and its registers on one leaf, without balance, and the skew that
results would have to be signed off again across both levels.

Distance and count
~~~~~~~~~~~~~~~~~~

A spare lies away from the logic that it fixes, so the fix carries two extra
wires, into the spare and back. At the slow corner a signal wire costs
0.194 fF per um (the platform's 0.173 fF per um with sign-off's scale of
1.12) and 2.07 ohm per um. A straight distance of 150 um is at most 212 um
of route. The slow Liberty tables give, at the worse edge and an input slew
of 0.2 ns, what such a leg of 41 fF adds to the gate that drives it:

.. list-table::
   :header-rows: 1

   * - Driver
     - 100 um of route
     - 212 um of route
   * - ``inv_1``
     - 0.13 ns
     - 0.23 ns
   * - ``nand2_1``
     - 0.16 ns
     - 0.31 ns
   * - ``nor2_1``, ``a21oi_1``, ``xnor2_1``
     - 0.16 to 0.20 ns
     - 0.35 to 0.39 ns
   * - ``o21ai_1``
     - 0.22 ns
     - 0.45 ns
   * - ``buf_4``
     - 0.03 ns
     - 0.05 ns

The in leg is driven by a gate of the design, which the ECO cannot resize,
and the out leg by the spare or by a ``buf_4`` behind it. A fix at the full
reach therefore costs about 1.0 ns at slow (two legs and a gate), or 0.7 ns
with a ``buf_4`` on the out leg. A path with less slack takes a nearer
cluster. The limit of 150 um keeps the worst case within a seventh of the
clock period, and the clusters at the units of likely fixes sit at the
centroid of their registers, nearer than that. A path that needs several
clusters pays these figures at every hop and is not covered by the limit.
The limit is 150 um from every register to the centre of the nearest
cluster.

Placement puts the clusters after global placement, when the registers have
their places (``flow/spares.tcl``). The registers are gathered into bins of
10 um, and the fewest centres are found that bring every bin within 140 um
(a farthest-point start from three seeds, then each centre moved to the
middle of the bins nearest to it). A register lies up to 7.1 um from its
bin's centre, and the rest of the 10 um left to the limit covers the moves
of registers and of the cluster's own cells after placement. Then one more cluster goes to the
register centroid of each unit where fixes are likeliest, at least 60 um from
any other centre: in the slice the coefficient update (``u_update``) and the
store and its control (``u_store``), at the top the combiner, the vectoring,
the slicer, the error former, the derotator and the tag line. The units are
listed in ``flow/tap_slice/spares.tcl`` and ``flow/jaluit_eq/spares.tcl``.

.. list-table::
   :header-rows: 1

   * - Level (run rel17)
     - Cover
     - Extra
     - Clusters
     - Spare area
   * - ``tap_slice``
     - 11
     - 2
     - 13
     - 4,505 um2, 1.8% of the placed cells
   * - ``jaluit_eq``
     - 27
     - 6
     - 33
     - 11,436 um2, 2.1% of the placed cells

The areas are those of the placed cells in that run. The slice's spares
serve all four instances, since a fix of the slice is a fix of the
partition. Every spare leaks, and nothing else: at the typical corner a
cluster leaks about 4 nW, so the 85 clusters of the block (13 in each slice
and 33 at the top) leak well under 1 uW.

Connection
~~~~~~~~~~

Every input of a spare is on a tie-low net of its own cluster, eight inputs
at most on each ``sg13g2_tielo``, and every output is open. A spare flop
thus has its clock, data, scan enable and scan input at 0 and its reset
asserted, so its output stays 0 and it takes no clock power. The spare
flops are in no scan chain and on no clock net. An ECO that uses one must do
four things in metal. Every net that it joins must stay within the kit's
fanout limit of eight, the clock leaf, the ``scan_en`` branch and the reset
branch alike.

* Move its ``RESET_B`` from the tie-low net to the cluster's ``tiehi``.
* Give it the synchronous reset that the specification asks of its kind (a
  valid or clear bit resets): an AND of the data with the level's reset
  branch, from the cluster's ``and2_1`` or ``nor2_1``.
* Connect its ``CLK`` to a leaf net with fewer than eight sinks. A register
  of a gated group must go on a leaf of that group's gate. Where none has
  room, it goes on a free leaf with a ``mux2_1`` that holds its value while
  the group's enable is low. The leaf's delay grows by the added pin and
  wire, so the skew over all registers and the hold of the flop's own paths
  are measured again with flat timing.
* Stitch it into the nearest chain: the previous flop's ``Q`` to its ``SCD``,
  its ``Q`` to the next flop's ``SCD``, its ``SCE`` onto a ``scan_en`` branch
  with room. A short link can miss hold at the fast corner, and only the
  cluster's buffer and inverter pair can delay it.

A used spare keeps its name. The ECO writes the names of the spares it used
into a list that the scan simulations, the floorplan check, flat timing and
the spare report read, so that a used flop counts as a design flop in its
chain and in the clock arrivals, and a used gate is no longer taken for an
unused one.

Names and stages
~~~~~~~~~~~~~~~~

Spares are named ``spare_NN_KIND_N`` (``spare_04_nand2_1_2``), their tie
cells ``spare_NN_tielo_N`` and the tie nets ``spare_NN_tie_N``. Every script
finds them by this prefix. After the first legalization the placement stage
sets every spare ``FIRM``, so that no later legalization moves it (the ECO
passes lock and free only cells that are ``PLACED``), and marks the non-flop
spares and the tie nets do-not-touch, so that repair neither sizes, buffers
nor removes them. The spare flops stay unmarked, because the tree builder
stops on a marked flop, but they are on no path and no clock net, so neither
repair nor the tree sees them. Fill goes around them.

The spares enter in the layout, not in the RTL, because the RTL holds only
cells that serve the function. That has these effects on the checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Effect of the spares
   * - ``equiv``, ``rtl``, ``gatesim``
     - The final netlist has extra cells with tied inputs and open outputs,
       which reach no output or register of the design.
   * - ``structure``
     - Open outputs and tied inputs of spares are not listed faults of the
       final netlist. The status of this check in the release run is in
       runs/README.rst.
   * - Scan simulations, floorplan check
     - They count only flops that are not spares. The floorplan check prints
       the spare flops apart, outside the chains.
   * - Four-state runs
     - A spare flop's reset is held, so its output is 0 from the start.
   * - Power
     - Leakage alone. No spare input moves and no spare flop is clocked.
   * - Flat timing
     - Spare flops are left out of the clock arrivals, since their clock is
       tied.

``make targets`` runs the project's spare report (``scripts/spare_report.tcl``)
on each level's final database: the spares by kind, each spare's master,
place, status and tie net as planned, and the largest distance from any
register to the nearest cluster of the full mix, against 150 um.

Metal-only ECO
--------------

The next functional fix starts from the routed database of this release and
changes only metal and vias.

1. Write the change as an edit of the released netlist, a few gates and
   connections at the changed registers, and prove the edited netlist
   against the new RTL with ``equiv``. A diff against a fresh synthesis
   (``flow/eco_diff.py``) serves as a cross-check only: the diff of release
   1.2 listed 845 gates for a unit of about 480, because synthesis maps
   unchanged logic afresh.
2. Map every new gate onto a free spare of the same function in the nearest
   cluster, with an inverter spare where only the other polarity is free.
   No cell is added, moved or resized. A change that finds no spare within
   150 um of its logic does not fit. On a path to an output port, a changed
   polarity goes on the data side of the port register, never between the
   register and the pin, and the path is held to its port budget.
3. In one OpenROAD session on ``final.odb``: ``global_route
   -start_incremental``, clear the do-not-touch mark of the used spares and
   their tie nets (the database refuses to reconnect a marked cell or net),
   disconnect the used spares' inputs from their tie
   nets and connect them and their outputs to the logic, take the used
   flops' reset, clock and scan links as above, destroy the wires of every
   touched net (``odb::dbWire_destroy``), ``global_route -end_incremental``
   and ``detailed_route``. Fill stays, since the spares' places do.
4. Fix timing with spares alone: a ``buf_4`` on a long leg, an inverter pair
   as a delay for hold. Antennas on a new long wire are fixed by the route
   (a jump to a higher layer near the gate), because a diode would be a new
   cell.
5. Run the final stage (extraction, netlists, GDS) and sign off with a
   ``[frozen]`` table that keeps ``base_layers``, ``pins``, ``pin_order`` and
   ``outline`` against this release's database, and with ``equiv`` against
   the resynthesized netlist.

Such a fix can invert a polarity, add or drop a term of an enable, a clear or
a select, change a constant, and add a register stage to one or two control
bits. A constant that synthesis kept as a tie pin moves between the
cluster's ``tielo`` and ``tiehi``. One that synthesis folded into logic (a
status field held by registers without reset, say) needs a gate term, an
``or2_1`` or ``mux2_1`` with the select of that field. A fix cannot add a
register stage to a bus (one stage of the coefficient update is 84 data bits
and 6 control bits, 45 clusters' flops against the slice's 13 clusters),
add a stage to the error loop (it has 16 cycles, the specification's
limit), add arithmetic, change an SRAM, a slice pin or the outline, or build
a new gated clock group. A fix inside the slice changes every instance,
since they share one layout.

Functional ECO of release 1.2
-----------------------------

This section describes the functional ECO as release 1.2 built it. From release
1.3 on, ``rtl/``, ``model/``, ``tb/`` and ``tests/`` hold release 1.2's
sources with the patches applied, and the top is built from them in release
1.2's outline and pins. The patches, the ECO's stages and sign-off
configuration, ``flow/eco_function.tcl``, ``eco/`` and the fallback target
stand at release 1.2's commit b6e3960, from which ``make -j2 signoff`` and
``make signoff-eco`` rebuild them. The netlist diff (``flow/eco_diff.py``)
and its seeded test (``tests/eco_diff_seed.py``, in ``make ci``) stay in the
head for the next functional change, whose stages will be written with its
patches.

Release 1.2 changes the top's function on the released layout of release 1.1
and keeps everything that the change does not touch. The slice does not change.
The sources of release 1.1 stay as they are in ``rtl/``, ``model/``, ``tb/``
and ``tests/``, so that ``make`` still rebuilds the released database from
them. The change itself is a set of patches in ``eco/``, which the ECO stages
apply to a copy of the sources and carry into that database.

Stages
~~~~~~

Each stage has a content stamp, as the other stages of the flow do, and its
product lies in ``build/jaluit_eq_eco``.

.. list-table::
   :header-rows: 1

   * - Target
     - Product
     - Work
   * - ``make eco-source``
     - ``src/``
     - copies ``rtl``, ``model``, ``tests``, ``tb`` and ``design.json``, applies every ``eco/*.patch`` with
       ``patch -p1``, regenerates every case file of the copy from the patched model, and points the copy's
       ``design.json`` at the copy (``eco/design_json.py``)
   * - ``make synth-eco``
     - ``1_synth.v``
     - synthesizes the copy's RTL with the top's own synthesis script and the released slice views
   * - (diff)
     - ``eco.patch``
     - compares the new netlist with the released one (``flow/eco_diff.py``) and writes the cells and
       connections to add, the endpoints to rewire and the flops to add or remove
   * - ``make eco-function``
     - ``10_function.odb``
     - applies the patch to the released ``build/jaluit_eq/final.odb`` (``flow/eco_function.tcl``)
   * - ``make eco-timing``
     - ``11_eco.odb``, ``12_eco2.odb``
     - the timing ECO stage of the flow, twice, with the released cells held
   * - ``make final-eco``
     - ``final.odb``, ``final.gds``
     - the final stage of the flow: netlists, parasitics and GDS

``make signoff-eco`` builds the released database first, exactly as release
1.1 did, and then runs these stages and ``signoff run
signoff/jaluit_eq_eco.toml``. The configuration shares everything but its
files with ``signoff/jaluit_eq.toml`` (``signoff/jaluit_eq.common.toml``)
and adds the ``[frozen]`` table. Since the ECO is not signed off,
``make signoff`` signs the fallback instead (Fallback below).

Difference of the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps each unit on its own before it flattens the netlist, so the
units that the change does not touch come out cell for cell as before, but
their cells are numbered afresh. The diff therefore matches nets by what they
compute, not by name. Registers, ports and slice pins keep their names and
are the leaves. Every net gets a structural key (cell, and the keys of its
inputs by pin) and a value on 16,384 random patterns, the same patterns at
the same leaves in both netlists.

Each net also has a support, the set of leaves that its cone reads, with a
renamed register under its released name. A match by value counts only
between nets of the same support. Random patterns rarely reach a condition
of many registers, so without that rule a cone that reads ninety registers
can pass for one that reads a single register. In run rel12 the new
``automatic_state[0]`` cone was matched that way to an inverter of its own
register and lost its reads of the counters and thresholds of the error
unit.

An endpoint (a register input, a slice input pin or an output port) is
unchanged when its key equals the released one, or when its value equals the
released one, the value tells patterns apart (each state on at least one
pattern in 64) and the supports are equal. A changed endpoint's new cone is
built from the new netlist down to nets whose key, or whose telling value
with the same support, the released netlist already has, which are then read
from the released cell that drives them. Registers that synthesis named
afresh are matched to released ones of the same clock by the key of their
next state, or by its telling value with the same support. Constants get tie
cells of their own. Matching by value is not a proof. Sign-off's ``equiv``
check proves the final netlist against the new synthesis, register by
register.

Patch on the database
~~~~~~~~~~~~~~~~~~~~~

``flow/eco_function.tcl`` works on the released database in this order:

1. It takes the fill out and starts incremental global routing, so that the
   router tracks every net that changes.
2. It creates the new cells and connects them, and rewires each changed
   endpoint. A new register becomes a scan flop (``sg13g2_sdfrbpq_1``) with a
   tie cell on its reset pin, as the scan stage made every other register.
3. It cuts the inputs of each removed register and sweeps the logic that now
   drives nothing, from the nets that lost a load, together with the antenna
   diodes on those nets.
4. It takes each removed register out of its scan chain, by handing the scan
   inputs and chain buffers on its output to the net of its scan input, stops
   if any other load remains, deletes it and sweeps again.
5. It puts each new cell at the mean of the pins on its nets, repeated so that
   new cells settle among themselves.
6. It puts each new register into the chain of the nearest register that
   shares its clock in the new netlist, just ahead of it, with that register's
   scan enable. It clocks the new registers in groups of up to eight, each
   from a new leaf buffer of the tree's own cell (``sg13g2_buf_16``), since
   most leaves of the released tree already drive eight registers, the kit's
   fanout limit. A group's buffer hangs on the nearest net that drives the
   leaf buffer of one of its peers and has at most six loads, which keeps it
   in its peers' clock domain at the same depth of the tree and leaves a load
   free for an antenna diode.
7. It runs ``repair_design`` on placement estimates with every net whose pins
   are as released held, and gives back the size of any released cell that
   the repair changed, so that only buffers are added. A released net that
   gains loads beyond the fanout limit of eight therefore gets new buffers.
8. It legalizes the new cells with every other cell locked, then twice runs
   ``repair_timing`` for setup on placement estimates with the released cells
   held (``set_dont_touch``), removes the strings of three or more new
   ``rebuffer`` cells that the repair leaves, and legalizes after each round. The synthesized
   netlist carries no repair, and stage 5 of the pilot vectoring has 22
   levels and nets of 55 and 57 loads there. Taking out a string hands its
   loads back to the driver ahead of it, so ``repair_design`` runs once more
   on the changed nets.
9. It removes the wires of every net whose pins differ from the start and
   routes those nets on the incremental global routes. The router takes a
   net that a removed buffer merged into another as routed by the merged
   routes, and reroutes only nets whose pins moved, so it left five nets of
   new cells without a global route in run rel12. A second incremental pass
   therefore takes every changed net that still has no global route: the
   new cells on it are set 20 um aside before the pass and put back during
   it. The stage then routes in detail, puts the fill back and repairs
   antennas as the timing ECO does.

The timing ECO stage (``flow/eco.tcl``) then runs twice with
``ECO_FROZEN_CELLS`` naming the released cells. It sizes only new cells,
legalizes with the released cells locked and stops if they cannot stay, and
routes again only the nets of new cells, on incremental global routes. The
slice clock balance of the top is left as released.

What stays
~~~~~~~~~~

The ``[frozen]`` table of ``signoff/jaluit_eq_eco.toml`` names the released
database as the start and keeps its pins, pin order, outline and placement.
The clock tree is not kept, because each new register joins a leaf net of
the tree and each removed one leaves it. Sign-off reports the cells added,
removed, resized and moved and the nets rerouted.

The cells that the function stage removed are the table's exceptions. The
stage writes them to ``removed_cells.txt``, and ``make frozen-except`` puts
them into the table with ``eco/frozen_except.py``. Run it after every run of
the function stage and before sign-off, because a list from another patch
names other cells.

Fallback
~~~~~~~~

``make final-fallback`` builds the top again from synthesis of the patched
RTL in ``build/jaluit_eq_fallback``, with the released spine height, so that
the outline, the pins, the slice placement and the grid come out as released.
That is a new layout, not this ECO. ``make signoff`` builds it and signs it
off with ``signoff/jaluit_eq_fallback.toml``, whose ``[frozen]`` table has
the released database as its start and keeps the pins, the pin order and the
outline. Its placement and clock tree are new, and the check's figures say
so. The own checks (flat timing, scan shift, four-state runs,
``make targets``) and ``make handoff`` read the fallback's database.

Why the ECO does not fit the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-evidence`` reads the ECO's final database, the released global
route and the fallback, and draws runs/jaluit_eq_eco_placement.png and
runs/jaluit_eq_eco_density.png with the excerpt
runs/jaluit_eq_eco_placement.txt (run rel12). The target, its scripts and
these three files are in the tree of commit b6e3960. The pull of a new cell there
is the mean of the other pins on its nets, with clock, power and scan pins
left out.

The ECO adds 1,519 cells of 21,453 um2 to the spine, counting the timing
ECO's buffers and leaving out fill. That is 2.8% of the spine's 768,634 um2
of sites, but the released cells, which the ECO holds in place and size,
already cover 70.9% of them, and the free sites are the gaps between them.
Within 50 um of the released lane registers of ``u_loop`` only 916 um2 are
free, and within 100 um 6,169 um2. The new cells would need every free site
within 192 um of those registers. The legalizer therefore spread them: 211
new cells sit more than 100 um from their pull, 59 more than 200 um, and the
67 flops of ``u_loop/u_pilot_angle`` lie 431 um from their centre on average,
against 84 um for the 68 of the fallback, which was placed from scratch.

The failing path of stage 5 shows the cost. Its two registers are 214 um
apart, but its 23 cells are strung over 1,529 um of hops, four of them 141 to
200 um long. The crowding also reaches the routing. Release 1.1's global
route and the fallback's have no gcell over capacity in the spine, and the
ECO's has 37 (51 gcell and layer pairs), all between x = 2,045 and 2,174 um,
where the new logic gathers. The usage figures are the gcell grid that each
database keeps, in which blocked and reserved tracks count as used, and the
ECO's grid is its last incremental route.

.. list-table::
   :header-rows: 1

   * - Figure (run rel12)
     - ECO in the spine
     - Fallback
   * - Worst setup slack at slow, final stage
     - -1.868 ns
     - +0.104 ns
   * - Pilot angle flops, mean distance from their centre
     - 431 um
     - 84 um
   * - New cells over 100 um from their pull
     - 211 of 1,431
     - not measured
   * - Spine gcells over capacity
     - 37
     - 0

The new cells start at the mean of the pins on their nets, without regard to
timing, before they are legalized. Three other starts were tried and left
out (runs/README.rst, ECO trials). A global placement of the new cells among
the locked ones (``eco-gpl``) spread them further. Leaving port nets and
released nets of more than 16 pins out of the mean (``eco-far``) improved the
estimates from -1.02 to -0.83 ns, but the routed result was -1.43 ns. Drawing
each new flop to the logic ahead of it only (``eco-flop``) gathered the
pipeline of the pilot vectoring near the lane registers, and the legalizer
then found no free site there for 42 of its flops (DPL-0036). Closing the
difference near its logic needs released cells to move, which the
``frozen`` check of the ECO does not allow, so release 1.2 takes the
fallback.

Status
~~~~~~

In run rel12 the ECO of release 1.2 ended SIGNOFF FAIL. The diff had kept a
value match for a cone of other leaves, five nets of new cells stayed
unrouted, three nets of new cells drove up to 27 loads, and the exception
list came from an earlier patch. Run ecofix carries the support rule of the
diff, the second repair and the second routing pass of the function stage,
and an exception list written from its own function stage.

.. list-table::
   :header-rows: 1

   * - Check
     - Run rel12
     - Run ecofix
   * - equiv
     - ``automatic_state[0]`` differs
     - 2,874 of 2,874 next states proved
   * - rtl, gatesim, power, ir
     - fail behind equiv
     - pass
   * - routing, lvs, parasitics
     - 5 open nets
     - 0 of 41,680 nets open
   * - electrical
     - 3 drivers over a fanout of 8
     - worst fanout 8
   * - frozen
     - 72 removed cells not excepted
     - 166 removed cells, all excepted
   * - slack (setup, slow)
     - -1.868 ns, 58 endpoints
     - -1.138 ns, 21 endpoints

Run ecofix adds 1,494 cells, removes 166, resizes and moves no released cell
and reroutes 2,446 nets. It keeps the pins, the pin order and the outline.
Run ecofix8, the same stages at 8 threads as ``make signoff-eco`` runs them,
gives the same figures and setup, and its sign-off ends SIGNOFF OPEN with 31
checks passed and ``slack`` open. Setup still fails, in the pilot angle unit
from ``early_turns[1]`` to ``middle_imag[4]``, so the ECO is not signed off.
The miss and its cause stand among release 1.2's open items in
doc/release.rst. Release 1.2 is made from the
fallback, which ends SIGNOFF PASS in runs rel12 and rel13 (runs/README.rst,
Release 1.2).
