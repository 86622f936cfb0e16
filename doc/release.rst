Jaluit-EQ release 1.0
=====================

Release 1.0 delivers Jaluit-EQ as the hard block ``jaluit_eq`` with its four
``tap_slice`` partitions, in IHP SG13G2 at 137.5 MHz, with the views that the
Jaluit-EQ integration guide describes. This page records what the release is
built from and how far it is signed off.

Release 1.0 is not signed off. Both levels reach GDS, and each ends SIGNOFF
OPEN on setup: the slice by 0.730 ns on five endpoints, with two electrical
items, and the top by 0.326 ns on one endpoint, with ``levels``, which waits
for the slice. The release goes ahead from these databases, as the hand-off
allows, and names every open item below.

The release is made by one ``make -j2 signoff`` run from a clean checkout
(run ``release`` in the run records), followed by ``make handoff`` on the same
build folder.

Commit
------

.. list-table::
   :header-rows: 1

   * - Item
     - Commit
   * - Release commit: scripts, constraints and RTL of every database of the run
     - 12689c3
   * - Commit at the start of the run, in a clean checkout with an empty build folder
     - 6d6ffd9
   * - RTL of the slice (frozen)
     - 1dcabaf
   * - RTL of the top (vectoring iteration 4 in stage 5, after the freeze)
     - 2f1e064

The run was restarted twice in the same checkout, between stages, on later
commits: before the slice's ECO stage (135da89, the stage reroutes every net)
and before the slice's final stage (12689c3, both sign-off runs side by side
and recorded). Stages whose inputs had not changed were kept by their content
stamps, and no script of a kept stage changed, so every database is the one
that 12689c3 builds from a clean checkout at 8 threads.

Sign-off run
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tap_slice``
     - ``jaluit_eq``
   * - Setup WNS, slow corner, mission mode
     - -0.730 ns (5 of 1,738 endpoints, TNS -2.09 ns)
     - -0.326 ns (1 of 6,062 endpoints)
   * - Hold, fast corner
     - passes
     - passes
   * - Static IR drop, worst rail
     - @@IR_SLICE@@
     - @@IR_TOP@@
   * - Power, typical corner, ``workload``
     - @@POWER_SLICE@@
     - @@POWER_TOP@@
   * - DRC, LVS, antennas
     - clean
     - @@DRC_TOP@@
   * - Die
     - 1240 x 480 um
     - 2510 x 1274 um
   * - Flat timing (``make flat-timing``)
     - @@FLAT@@
     -

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Checks open
   * - ``tap_slice``
     - SIGNOFF OPEN
     - 27
     - slack, electrical
   * - ``jaluit_eq``
     - @@VERDICT_TOP@@
     - @@PASSED_TOP@@
     - @@OPEN_TOP@@

The top's ``levels`` check passes only once the slice's own run passes.

Release runs
------------

``signoff run --release`` applies the release bars, under which every open
item fails. It was run on each level from the release checkout after
``make signoff``, with a folder of its own.

``tap_slice``::

@@RELEASE_SLICE@@

``jaluit_eq``::

@@RELEASE_TOP@@

Open items
----------

Each item stands in the pending list of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Slice setup
     - -0.730 ns at slow, 5 of 1,738 endpoints, TNS -2.09 ns
     - The filter's product sums take 6.6 ns of multiply and add in one
       cycle, from the window registers behind the hold gate, and are
       captured 0.13 ns before they launch.
   * - Slice electrical
     - fanout 16 against 8 at the root buffers of the gated coefficient and
       shift branches; 0.629 ns slew against 0.595 ns at ``A_DIN[23]`` of
       the lower SRAM, slow corner
     - The tree builder's root buffers of two gated branches, and one data
       net that the ECO's reroute lengthened.
   * - Top setup
     - -0.326 ns at slow, 1 endpoint
     - The sign that turns vectoring iteration 2 drives every operand of
       stage 4; the ECO's reroute took this path from -0.047 ns.
   * - Levels
     - the slice's run is OPEN
     - follows from the slice
@@MORE_OPEN@@

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` with a
``SHA256SUMS`` file, from the release run's build folder.

@@HANDOFF@@
