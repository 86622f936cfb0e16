Functional ECO of release 1.2
=============================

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

An endpoint (a register input, a slice input pin or an output port) is
unchanged when its key equals the released one, or when its value equals the
released one and the value tells patterns apart (each state on at least one
pattern in 64). A changed endpoint's new cone is built from the new netlist
down to nets whose key or telling value the released netlist already has,
which are then read from the released cell that drives them. Constants get
tie cells of their own. Matching by value is not a proof. Sign-off's
``equiv`` check proves the final netlist against the new synthesis, register
by register.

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
7. It runs ``repair_design`` on placement estimates with every net that the
   patch left alone held, and gives back the size of any released cell that
   the repair changed, so that only buffers are added.
8. It legalizes the new cells with every other cell locked, then twice runs
   ``repair_timing`` for setup on placement estimates with the released cells
   held (``set_dont_touch``), removes the strings of three or more new
   ``rebuffer`` cells that the repair leaves, and legalizes after each round. The synthesized
   netlist carries no repair, and stage 5 of the pilot vectoring has 22
   levels and nets of 55 and 57 loads there.
9. It removes the wires of every net whose pins differ from the start,
   routes those nets on the incremental global routes and in detail, puts the
   fill back and repairs antennas as the timing ECO does.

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
runs/jaluit_eq_eco_placement.txt (run rel12). The pull of a new cell there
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
timing, before they are legalized. A timing-driven placement of the new cells
among the locked ones was tried once (``eco-gpl``) and spread them further.
Closing the difference near its logic needs released cells to move, which the
``frozen`` check of the ECO does not allow, so release 1.2 takes the
fallback.

Status
------

In run rel12 the ECO of release 1.2 ends SIGNOFF FAIL: it misses setup by
1.868 ns on the pilot vectoring, keeps one released cone that the diff took
for unchanged, leaves five nets of new cells open and three released drivers
over the fanout limit, and removed cells outside the exception list.
signoff/pending gives each miss with its cause. It moved no released cell and
kept the pins, the pin order and the outline. Release 1.2 is made from the
fallback, which ends SIGNOFF PASS in the same run (runs/README.rst, Release
1.2).
