Functional ECO of release 1.2
=============================

This page describes the functional ECO as release 1.2 built it. From release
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
------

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
--------------------------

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
---------------------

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
----------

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
--------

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
----------------------------------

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
------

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
