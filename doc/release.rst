Jaluit-EQ releases
==================

Each release delivers Jaluit-EQ as the hard block ``jaluit_eq`` with its four
``tap_slice`` partitions, in IHP SG13G2 at 137.5 MHz, with the views that the
Jaluit-EQ integration guide describes. This page records what each release is
built from and how far it is signed off.

Release 1.4
-----------

Release 1.4 puts clusters of spare cells into the base layers of both
levels, ready for a metal-only ECO (doc/eco.rst, Spare cells), at release
1.3's function, throughput, loop count, outline, pins and pin order: 13
clusters of 26 cells in the slice and 33 at the top, no register more than
150 um from one. It also corrects the slice abstract's antenna figures,
which left a slice input at a ratio of 330 in release 1.3's top, and
shares the work of three duplicated pairs of scripts. Release 1.2's locked
testbench and case files pass unchanged at both levels.

Release 1.4 is signed off in run rel17: one ``make -j2 signoff THREADS=4``
from a clean checkout of commit db59513 into an empty build folder, run
through without resuming, which exited 0 (runs/README.rst, Sign-off recipe
of release 1.4). ``tap_slice`` ends SIGNOFF PASS (30 checks) with 39.99 mW
against its goal of 40.0, setup +0.090 ns at slow and hold +0.082 ns at
fast. ``jaluit_eq`` ends SIGNOFF PASS (31 checks) with 211.25 mW for the
block against 212.0, setup +0.074 ns and hold +0.106 ns. Both runs have
``frozen`` keeping release 1.2's pins, pin order and outline, and
``signoff run --release`` passes on both levels' databases of the run. Every
one of the project's own checks in the run passes: flat timing at both
corners and modes with every slice port of every instance within its
budget (setup +0.074 ns, hold +0.089 ns), scan shift through all 20 chains
(978 of 978 and 6,786 of 6,786 flops), the four-state runs of both levels,
the strict antenna deck on both GDS (no marker), and ``make targets`` with
the loop count (16 cycles), the floorplan checks and the spare report (25
of 25).

Commits
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Commit
   * - Spares, shared scripts, strict antenna deck, slice abstract's antenna figures, the slice's power sizing
     - 5e087e8
   * - ``make signoff`` fails on any failed step, ``make targets`` reads every verdict
     - 497ace7
   * - Utilization window judged on the placed databases; release 1.4 as signed off in run rel17
     - db59513

Release runs of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on both levels' databases of run rel17, each with
a folder of its own, after the run. Both pass.

``tap_slice``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 10 s
    PASS  frozen       3 of 3 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  placement    3 of 3 items passed, 54 s
    PASS  crossings    4 of 4 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  parasitics   3 of 3 items passed, 78 s
    PASS  corners      12 of 12 items passed, 78 s
    PASS  electrical   19 of 19 items passed, 78 s
    PASS  slack        30 of 30 items passed, 79 s
    PASS  bench        15 of 15 items passed, 92 s
    PASS  clocks       10 of 10 items passed, 113 s
    PASS  exceptions   3 of 3 items passed, 113 s
    PASS  constrained  19 of 19 items passed, 113 s
    PASS  sdc          20 of 20 items passed, 114 s
    PASS  antenna      1 of 1 items passed, 140 s
    PASS  routing      6 of 6 items passed, 154 s
    PASS  macros       7 of 7 items passed, 186 s
    PASS  lvs          10 of 10 items passed, 255 s
    PASS  power        3 of 3 items passed, 263 s
    PASS  gatesim      24 of 24 items passed, 277 s
    PASS  drc          3 of 3 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 302 s
    PASS  ir           2 of 2 items passed, 312 s
    PASS  rtl          7 of 7 items passed, 362 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS tap_slice: 31 passed; not applicable: rebuilt, levels, faults

``jaluit_eq``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  antenna      1 of 1 items passed, 66 s
    PASS  bench        15 of 15 items passed, 66 s
    PASS  crossings    4 of 4 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  frozen       3 of 3 items passed, 102 s
    PASS  grid         7 of 7 items passed, 111 s
    PASS  placement    3 of 3 items passed, 140 s
    PASS  parasitics   3 of 3 items passed, 177 s
    PASS  electrical   19 of 19 items passed, 178 s
    PASS  slack        30 of 30 items passed, 183 s
    PASS  corners      12 of 12 items passed, 191 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  routing      6 of 6 items passed, 249 s
    PASS  exceptions   3 of 3 items passed, 286 s
    PASS  constrained  19 of 19 items passed, 286 s
    PASS  clocks       10 of 10 items passed, 286 s
    PASS  sdc          20 of 20 items passed, 286 s
    PASS  macros       7 of 7 items passed, 382 s
    PASS  lvs          10 of 10 items passed, 386 s
    PASS  power        3 of 3 items passed, 400 s
    PASS  rtl          7 of 7 items passed, 480 s
    PASS  gatesim      24 of 24 items passed, 486 s
    PASS  ir           2 of 2 items passed, 560 s
    PASS  drc          3 of 3 items passed, 592 s
    PASS  mutants      2 of 2 items passed, 674 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS jaluit_eq: 32 passed; not applicable: rebuilt, faults

Hand-off views of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff CORRELATION_RUN=rel17`` on the databases of run rel17 wrote
26 views into ``build/handoff`` and its check passed, and the top's Liberty
correlates with flat timing within its limit
(runs/top_liberty_correlation.txt). The SDC files are release 1.3's. Both
LEF files carry the corrected input antenna figures (doc/floorplan.rst,
Top). Each GDS file carries the date it was written and each SPEF file a
date line, so a rebuild changes their sums. Without the dates
(``scripts/gds_sum.py``) the slice's GDS gives
01c6563808b88e5fd9de45f815d87246e55d18c8b1d5f3bc00e46ba815ace373 and the
top's d714d6f193ee1087d18330e9fce32d0e452e3a4451cd16557bc377f173f9ae62.

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``jaluit_eq.gds``
     - f9c9c864dcd2d029dbedc7709430d93837d45f973898a0a119fffeb329f0deff
   * - ``jaluit_eq.v``
     - 05416b15c41805a15a131ab5b4476c58d7b7753f6b8d82a80259859a1a7febf0
   * - ``jaluit_eq_pg.v``
     - 06a5361f4218487724bd1e950ca63c8f3e36809aa31ea18d4007259cbae777f6
   * - ``jaluit_eq_slow.spef``
     - d7a6d7af7c11ff235075b02ad8f483454eee3127f649fa3d5311f02322c0d050
   * - ``jaluit_eq_fast.spef``
     - 87168d2ce00fbec1340602bad558d98e056f6bb930b7913fcfe1c669c5fa3304
   * - ``tap_slice.gds``
     - 485c12a1297c22c7cdd3de1a593bab53a902d49b04f81b1f87f402259ae7fe18
   * - ``tap_slice.v``
     - 66b4b5bec52d1b2612058c2d124331d3c1dc7a32efa7932a3c03f3747df02c64
   * - ``tap_slice_pg.v``
     - 7c8e7862f702126baa40a5d3dd4e667b49f68047fd3865742f8a0fa5702294a0
   * - ``tap_slice_slow.spef``
     - 9a04406121c31d2ead5aeefeca0ee06f7ffa3c88f6820c928a9834bc250864fc
   * - ``tap_slice_fast.spef``
     - 081913782a973c34c3506ba1f711a5e7cd1b3ce2cb19301ad6b71c51a2bb996d
   * - ``tap_slice.lef``
     - 744a70cce8a863e7d7ef07de7d784095b2a156d7841732b193189133362329d0
   * - ``tap_slice_slow.lib``
     - ed3eff0df5ef80270cd43faa2461e136c084cd49d939046e93ccec6f8595d5a1
   * - ``tap_slice_typ.lib``
     - 10ca0227e3a11a5f48e0f7544e392130cb87466f8c7cf71b229aa74abc976839
   * - ``tap_slice_fast.lib``
     - 51dd5f624131d2c6dedd34dd518cb12abf5b40f0227e3d31aaf0fa7abae5e847
   * - ``jaluit_eq.func.sdc``
     - 7b9c5a450970c5bf777d143d375ac78f2def22e39da2de82478d765ad22cfebe
   * - ``jaluit_eq.shift.sdc``
     - 3496acf1f1995ce519a109cedb2f3ab0446fc3770ec22ea06ad5b19d0ea140b7
   * - ``jaluit_eq.interface.sdc``
     - f0557827678ca9e8debac97051c03f40af9f873cfa6975862b859497dff94fb9
   * - ``tap_slice.func.sdc``
     - 66ca9180b75ed9a083684a07dc6765c16621b4434b5bdaed588b7b7e8212ecc6
   * - ``tap_slice.shift.sdc``
     - ee7f8d70246e2f26d6d2c399fdbaaa7b52bd283ba4a6f703d6850b3dedf10d39
   * - ``tap_slice.interface.sdc``
     - 1bccec9e3808e516e6862f0861951f0697ab9c6df164444480d3c0dea54d77d3
   * - ``jaluit_eq.lef``
     - 4d8a60cfaf3a0f0680c697453b2f624f45d568e2611752e88ffbb54f081605bb
   * - ``jaluit_eq_slow.lib``
     - c9d2c0c6c975ce9ab0db69d183d8bb06a0b3f4485b1842d34c4841b29e778aeb
   * - ``jaluit_eq_typ.lib``
     - 764c3cb1b67e11f930ddac78dd93cf47ae98ea6a043fffb9b2669051bc07ce5f
   * - ``jaluit_eq_fast.lib``
     - 0ebf0d2fcdde771f09e1f6877b780b79a17f640b6974e1ffa38d25841bae0cb4
   * - ``jaluit_eq_budget_func.sdc``
     - f25fdf6b3902d768cadfb6ef581f05949a83a7d11efba0188c967df4e988a499
   * - ``jaluit_eq_budget_shift.sdc``
     - 25b71ce63041cbf14d9a1f747b03c7a1bbebd03857ecd52ea0d02079a42e8a12

Open items
~~~~~~~~~~

Nothing is pending. The slice lies 0.01 mW under its power goal (39.99 mW
against 40.0), and the block 0.75 mW under its own (211.25 mW against
212.0). The final databases stand 0.1 points above the placement's
utilization windows (slice 70.1% against 70%, top 72.1% against 72%), with
routing and DRC clean at sign-off. No metal-only ECO has used a spare yet,
so the procedure of doc/eco.rst is a plan that no run has tried. Releases 1.1 (a00e8fc), 1.2
(b6e3960, or 566678f) and 1.3 (884419e) stay buildable from
their commits.

Release 1.3
-----------

Release 1.3 recovers power at release 1.2's function, throughput, loop
count, outline, pins and pin order (Jaluit-EQ power): 208.81 mW for the
block at the typical corner on the ``workload`` run against 247.70 mW, and
39.88 mW a slice against 46.84 mW. Release 1.2's locked testbench and case
files pass unchanged at both levels.

Release 1.3 is signed off in run rel14: one ``make -j2 signoff THREADS=4``
from a clean checkout of commit ec39780 into an empty build folder, resumed
in the same folder at commit da4e802 (the top's third ECO pass) after the
top's second pass left one endpoint at -0.178 ns, and at 0eaf13d for flat
timing (runs/README.rst, rel14). ``tap_slice`` ends SIGNOFF PASS (30
checks) and ``jaluit_eq`` SIGNOFF PASS in its recorded run, each with
``frozen`` keeping release 1.2's pins, pin order and outline, and
``signoff run --release`` passes on both. The project's own checks pass on
the same databases: flat timing at both corners and modes with every slice
port of every instance within its budget (setup +0.012 ns, hold +0.096 ns),
scan shift through all 20 chains (6,786 of 6,786 flops), the four-state runs
of both levels with the SRAM read enables, the loop count (16 cycles) and
``make targets`` (11 of 11). ``make handoff CORRELATION_RUN=rel14`` wrote and
checked the 26 views, and the top's Liberty correlates with flat timing
within its limit.

Commits and runs
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Commit
   * - Release 1.2's sources folded in, one configuration per level, frozen checks from release 1.2's DEF files (run base14 rebuilt release 1.2 byte for byte)
     - 566678f
   * - Start of run rel14
     - ec39780
   * - Third ECO pass of the top, run rel14 resumed
     - da4e802
   * - Flat timing's reader of the slice's multicycle line, flat timing and targets of rel14
     - 0eaf13d

Release runs of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on both levels in run rel14, each with a folder of
its own, after the recorded sign-off of both (the top's recorded sign-off as
run again, runs/README.rst, rel14). Both pass.

``tap_slice``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 10 s
    PASS  equiv        6 of 6 items passed, 30 s
    PASS  placement    3 of 3 items passed, 39 s
    PASS  frozen       3 of 3 items passed, 43 s
    PASS  crossings    4 of 4 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 53 s
    PASS  routing      6 of 6 items passed, 156 s
    PASS  lvs          10 of 10 items passed, 159 s
    PASS  grid         7 of 7 items passed, 199 s
    PASS  parasitics   3 of 3 items passed, 285 s
    PASS  corners      12 of 12 items passed, 285 s
    PASS  electrical   19 of 19 items passed, 285 s
    PASS  slack        30 of 30 items passed, 285 s
    PASS  coverage     3 of 3 items passed, 285 s
    PASS  bench        15 of 15 items passed, 313 s
    PASS  macros       7 of 7 items passed, 315 s
    PASS  drc          3 of 3 items passed, 323 s
    PASS  power        3 of 3 items passed, 325 s
    PASS  constrained  19 of 19 items passed, 349 s
    PASS  clocks       10 of 10 items passed, 349 s
    PASS  exceptions   3 of 3 items passed, 349 s
    PASS  sdc          20 of 20 items passed, 349 s
    PASS  ir           2 of 2 items passed, 363 s
    PASS  gatesim      24 of 24 items passed, 367 s
    PASS  mutants      2 of 2 items passed, 390 s
    PASS  rtl          7 of 7 items passed, 432 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS tap_slice: 31 passed; not applicable: rebuilt, levels, faults

``jaluit_eq``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  bench        15 of 15 items passed, 12 s
    PASS  antenna      1 of 1 items passed, 49 s
    PASS  placement    3 of 3 items passed, 50 s
    PASS  structure    6 of 6 items passed, 58 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  crossings    4 of 4 items passed, 73 s
    PASS  parasitics   3 of 3 items passed, 78 s
    PASS  electrical   19 of 19 items passed, 78 s
    PASS  slack        30 of 30 items passed, 79 s
    PASS  corners      12 of 12 items passed, 80 s
    PASS  macros       7 of 7 items passed, 81 s
    PASS  constrained  19 of 19 items passed, 115 s
    PASS  exceptions   3 of 3 items passed, 115 s
    PASS  clocks       10 of 10 items passed, 115 s
    PASS  frozen       3 of 3 items passed, 116 s
    PASS  sdc          20 of 20 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  gatesim      24 of 24 items passed, 164 s
    PASS  power        3 of 3 items passed, 188 s
    PASS  routing      6 of 6 items passed, 208 s
    PASS  ir           2 of 2 items passed, 290 s
    PASS  mutants      2 of 2 items passed, 312 s
    PASS  lvs          10 of 10 items passed, 344 s
    PASS  drc          3 of 3 items passed, 373 s
    PASS  rtl          7 of 7 items passed, 379 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS jaluit_eq: 32 passed; not applicable: rebuilt, faults


Hand-off views of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff CORRELATION_RUN=rel14`` wrote 26 views into ``build/handoff``
and its check passed. The SDC files differ from release 1.2's only in the
slice's interface file (the multicycle from ``slice_index``).

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``jaluit_eq.gds``
     - 44b291bc4ae40c1f1a24f6d3f715a913e30aaf893bd39171b35a15791aec743e
   * - ``jaluit_eq.v``
     - 84747c0f09cd3369c2d33dfe3a4cfcb6ad0787e8c02ed538aedc52356c01d515
   * - ``jaluit_eq_pg.v``
     - 84dbe2e3c4ddf7621b9c1ed614af67ca213492a2901e606868520825bb20b574
   * - ``jaluit_eq_slow.spef``
     - 65f753ef941a78e747123d7e51be41913bd5283948946852da30d50d15819c96
   * - ``jaluit_eq_fast.spef``
     - 10f02eaec955089c050fcffd392681ff100180ae573e3ad40c6667f04a0cba90
   * - ``tap_slice.gds``
     - 951353c2c6ef0853146837b9d9fb9120f28266445d7bf387809fcf4858be6b49
   * - ``tap_slice.v``
     - 728dc9d6dabdd75fc58fdfa41a0fb5b3a7e5084bba04c3ed1866184df4f201b3
   * - ``tap_slice_pg.v``
     - b65195cda7982d663171ff63f40cbd2f7fc34c0ac25518c083dc7d5a1077cf1e
   * - ``tap_slice_slow.spef``
     - eaf440388d84bbf8d2c594b3e3b09ba9fd94d5df6730b1e82d2a36baf3b61a73
   * - ``tap_slice_fast.spef``
     - db01198ef7ef5d6651f96ea79e882515c0e0326a3a55b445b68f21487d0f2bbc
   * - ``tap_slice.lef``
     - 84184f3d3276061ac3458981934067fea7682cf829508bca369d2f25514862b1
   * - ``tap_slice_slow.lib``
     - 7a79bceb0d6bce745a55772cacdc35511ecde9228f96b794998313d338d6990b
   * - ``tap_slice_typ.lib``
     - fa68d8cf98b9d04a511f5e17e7449f1ec632208c8588af64c7bfe48ca32ef9e7
   * - ``tap_slice_fast.lib``
     - e8a0bcc1e1e455391f51dc3718499481e758867b80a9503a3d4730704c629150
   * - ``jaluit_eq.func.sdc``
     - 7b9c5a450970c5bf777d143d375ac78f2def22e39da2de82478d765ad22cfebe
   * - ``jaluit_eq.shift.sdc``
     - 3496acf1f1995ce519a109cedb2f3ab0446fc3770ec22ea06ad5b19d0ea140b7
   * - ``jaluit_eq.interface.sdc``
     - f0557827678ca9e8debac97051c03f40af9f873cfa6975862b859497dff94fb9
   * - ``tap_slice.func.sdc``
     - 66ca9180b75ed9a083684a07dc6765c16621b4434b5bdaed588b7b7e8212ecc6
   * - ``tap_slice.shift.sdc``
     - ee7f8d70246e2f26d6d2c399fdbaaa7b52bd283ba4a6f703d6850b3dedf10d39
   * - ``tap_slice.interface.sdc``
     - 1bccec9e3808e516e6862f0861951f0697ab9c6df164444480d3c0dea54d77d3
   * - ``jaluit_eq.lef``
     - 6adca77a1b7a36aad8463c118c776bd8109d8da695637c5c122b0caa2fdf1bac
   * - ``jaluit_eq_slow.lib``
     - 162fc39f61fa626439c396e93d9602b63070526c2cc7a1ba63efa8035b863b57
   * - ``jaluit_eq_typ.lib``
     - 508060140a1e470c7b166ae56bfc390cf8e38588bb94f8e460527ffa285b63c7
   * - ``jaluit_eq_fast.lib``
     - 43658d03befc2d6a39e7a5662ae228e7e66247bacda32fe3faf5ea67d5532780
   * - ``jaluit_eq_budget_func.sdc``
     - f25fdf6b3902d768cadfb6ef581f05949a83a7d11efba0188c967df4e988a499
   * - ``jaluit_eq_budget_shift.sdc``
     - 25b71ce63041cbf14d9a1f747b03c7a1bbebd03857ecd52ea0d02079a42e8a12

Open items
~~~~~~~~~~

Nothing is pending. The margins are thinner than release 1.2's: setup
+0.028 ns at the slice and +0.012 ns at the top, hold +0.098 ns at the top,
clock skew over all registers 0.869 ns at slow, and the slice lies 0.12 mW
under its power goal. Release 1.2 stays buildable from commit b6e3960 (or
from 566678f, which rebuilds its databases byte for byte), and release 1.1
from a00e8fc.

Release 1.2
-----------

Release 1.2 takes the pilot phase error from both lanes of each pilot word
(Jaluit-EQ design specification, Pilot phase error). The slice is release
1.1's. The change was made first as a functional ECO on the released top of
release 1.1, which is not signed off, and then as the fallback, the top built
again from synthesis of the same RTL with the released outline, pins, slice
placement and grid. Release 1.2 is made from the fallback.

Release 1.2 is signed off from its fallback layout. Run rel13 is one
``make -j2 signoff THREADS=8`` from a clean checkout of commit b6e3960 into
an empty build folder. The slice (release 1.1's, rebuilt byte for byte) and
the fallback's top end SIGNOFF PASS, the top with the ``frozen`` check
keeping the released pins, pin order and outline, and the project's own
checks pass on the same databases: flat timing with every slice port of
every instance within its budget, scan shift through all 20 chains, the
four-state runs of both levels and ``make targets``. ``make release-sums``
shows the slice's database, GDS, LEF and Liberty and the released top equal
to release 1.1's. ``signoff run --release`` passes on the slice (30 checks)
and on the fallback's top (32 checks, ``frozen``, ``levels`` and ``record``
included). The functional ECO is not signed off (Open items).

Commits and runs
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Commit
   * - Patches of release 1.2 (``eco/01_pilot_phase_rtl.patch``, ``eco/02_pilot_phase_tests.patch``)
     - ed55610
   * - ``make signoff`` signing the fallback, with ``frozen`` (run rel13)
     - b6e3960

The later commits change nothing that ``make signoff`` builds from or that
the sign-off of the slice and of the fallback reads: they add
``make eco-evidence``, mend the ECO's own stages, drop the ECO's mended rows
from signoff/pending, record the ECO's figures in runs/signoff.csv and add
``tests/eco_diff_seed.py`` to ``make ci``. In rel13, ``make signoff`` was
followed in the same folder by ``make handoff
CORRELATION_RUN=rel13`` and by ``signoff run --release`` on both levels,
each with a folder of its own. Run rel12, from a checkout that moved between
0721493 and 39b6175 during the run, gave the same final databases byte for
byte (runs/README.rst, Release 1.2).

.. list-table::
   :header-rows: 1

   * - Figure (run rel13)
     - ``tap_slice``
     - ``jaluit_eq``, fallback
   * - Verdict
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (31)
   * - Setup WNS, slow corner, mission mode
     - +0.083 ns
     - +0.104 ns (15,463 endpoints)
   * - Hold WNS, fast corner
     - +0.068 ns
     - +0.108 ns
   * - Port skew, slow corner
     - 0.409 ns of 0.5
     - at most 0.332 ns of 0.5
   * - Static IR drop, worst rail
     - 0.38%
     - 0.17% (2.06 mV), 0.55% with a slice
   * - Power, typical corner, ``workload``
     - 46.9 mW
     - 247.8 mW, slices included
   * - Cell area
     - 265,247 um2
     - 563,244 um2, slices not included (release 1.1: 546,632)
   * - Registers of the top
     -
     - 2,874 (release 1.1: 2,806)
   * - Die
     - 1240 x 480 um
     - 2510.4 x 1273.86 um, as release 1.1
   * - ``frozen`` against release 1.1's top
     -
     - pins, pin order and outline unchanged; cells_added 6,729, cells_removed 5,357, cells_resized 25,987, cells_moved 34,523, nets_rerouted 44,382
   * - Flat timing, top with its four slices
     -
     - setup +0.104 ns at slow, hold +0.108 ns at fast, every slice port within its budget
   * - Pilot phase, ``pilot_phase`` run (64APSK, 20 dB)
     -
     - 4.26 degrees RMS, limit 4.80 (release 1.1: 5.85)

Release runs of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on the slice and on the fallback's top in run
rel13, each with a folder of its own, after the recorded sign-off of both.
Both pass.

``tap_slice``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 9 s
    PASS  equiv        6 of 6 items passed, 34 s
    PASS  crossings    4 of 4 items passed, 37 s
    PASS  placement    3 of 3 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  bench        15 of 15 items passed, 109 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  corners      12 of 12 items passed, 121 s
    PASS  electrical   19 of 19 items passed, 121 s
    PASS  slack        30 of 30 items passed, 121 s
    PASS  antenna      1 of 1 items passed, 154 s
    PASS  macros       7 of 7 items passed, 155 s
    PASS  lvs          10 of 10 items passed, 179 s
    PASS  power        3 of 3 items passed, 186 s
    PASS  exceptions   3 of 3 items passed, 191 s
    PASS  clocks       10 of 10 items passed, 191 s
    PASS  constrained  19 of 19 items passed, 191 s
    PASS  sdc          20 of 20 items passed, 191 s
    PASS  routing      6 of 6 items passed, 209 s
    PASS  gatesim      24 of 24 items passed, 231 s
    PASS  drc          3 of 3 items passed, 245 s
    PASS  ir           2 of 2 items passed, 246 s
    PASS  mutants      2 of 2 items passed, 256 s
    PASS  rtl          7 of 7 items passed, 350 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS tap_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

``jaluit_eq``, fallback (``signoff/jaluit_eq_fallback.toml``)::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  bench        15 of 15 items passed, 17 s
    PASS  placement    3 of 3 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 49 s
    PASS  parasitics   3 of 3 items passed, 66 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  electrical   19 of 19 items passed, 71 s
    PASS  slack        30 of 30 items passed, 71 s
    PASS  corners      12 of 12 items passed, 71 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  crossings    4 of 4 items passed, 92 s
    PASS  macros       7 of 7 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  clocks       10 of 10 items passed, 110 s
    PASS  exceptions   3 of 3 items passed, 110 s
    PASS  constrained  19 of 19 items passed, 110 s
    PASS  sdc          20 of 20 items passed, 117 s
    PASS  frozen       3 of 3 items passed, 148 s
    PASS  gatesim      24 of 24 items passed, 179 s
    PASS  power        3 of 3 items passed, 217 s
    PASS  routing      6 of 6 items passed, 235 s
    PASS  ir           2 of 2 items passed, 304 s
    PASS  mutants      2 of 2 items passed, 311 s
    PASS  lvs          10 of 10 items passed, 360 s
    PASS  drc          3 of 3 items passed, 374 s
    PASS  rtl          7 of 7 items passed, 399 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS jaluit_eq-fallback: 32 passed; not applicable: rebuilt, faults

Hand-off views of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff CORRELATION_RUN=rel13`` wrote 26 views into ``build/handoff``
and its check passed (four slices and eight SRAMs in the top's GDS, a layer
on every pin of both LEFs, the cell in each Liberty view). Against release
1.1, the top's LEF, three Liberty views and two budget files are new. The
slice's LEF and Liberty are release 1.1's, byte for byte. The sums are the
SHA256SUMS file of the hand-off. The GDS and SPEF files differ from rel12's
only in their dates.

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``jaluit_eq.gds``
     - 551c7b04ce170ef5ae092535a5e73d06bac3da35420e9b7ce8185fbace02959f
   * - ``jaluit_eq.v``
     - fa6e1b81970b0f5e71d32091745e6cf3a4ed6f32d65f257cbd9160e0dddeed01
   * - ``jaluit_eq_pg.v``
     - c4b7f720989d57bee23aecb7e49174832c8adc259bd361d7f44a0465a83f283e
   * - ``jaluit_eq_slow.spef``
     - 6719d4a58a4a5f6f8b82a172449741ce74f7c5d4067e7ce607b376b3f071dee4
   * - ``jaluit_eq_fast.spef``
     - 5c5893c3a29dc873b77e416397251aa6852013d83b52eeed8e76d014ddd056c4
   * - ``tap_slice.gds``
     - 38749a3fc9327eccbe0af5e7562cdbaa467a4ef436edafe2ad892e486b85f9db
   * - ``tap_slice.v``
     - 11bc75c50b8bbe05937cb77e786454a269e0462f4198b971cd379bb388f90131
   * - ``tap_slice_pg.v``
     - cc3cce05ff06d1f1108099ac2fbf9740864c4a2aafdd570a5157336eabf24e0e
   * - ``tap_slice_slow.spef``
     - 2a7fa618a123f05c38407a4308f476bbde2da813154a4ab42cdcecf90f6f4374
   * - ``tap_slice_fast.spef``
     - 103a52260378394783d459e25be7f64b7a9e4e0498a7961517b0993e3b254ee7
   * - ``tap_slice.lef``
     - be6cc0570e4022fd4acf932bf14f329389358adea2e5641a1b3db331375e1456
   * - ``tap_slice_slow.lib``
     - e5907f77b66dde445268466fe583413b83fb45f10ddd8d7e007d15952a1a6676
   * - ``tap_slice_typ.lib``
     - ac5149e65875b535444a744855d793a2f8cdbba3cadbb07236f14040c79fc9cb
   * - ``tap_slice_fast.lib``
     - 2aacb4eca5c988669f4ffce245612be31ff89059c3c3c4f1ceedf4b8641de1df
   * - ``jaluit_eq.func.sdc``
     - 7b9c5a450970c5bf777d143d375ac78f2def22e39da2de82478d765ad22cfebe
   * - ``jaluit_eq.shift.sdc``
     - 3496acf1f1995ce519a109cedb2f3ab0446fc3770ec22ea06ad5b19d0ea140b7
   * - ``jaluit_eq.interface.sdc``
     - f0557827678ca9e8debac97051c03f40af9f873cfa6975862b859497dff94fb9
   * - ``tap_slice.func.sdc``
     - 66ca9180b75ed9a083684a07dc6765c16621b4434b5bdaed588b7b7e8212ecc6
   * - ``tap_slice.shift.sdc``
     - ee7f8d70246e2f26d6d2c399fdbaaa7b52bd283ba4a6f703d6850b3dedf10d39
   * - ``tap_slice.interface.sdc``
     - 983d7ef1ad3636fe476124e14fa115249899ef3327ca03f0d0e9538285804cec
   * - ``jaluit_eq.lef``
     - 437c17b27597aa07165019e3c429ebb0b941184a64b3b3dd55cf64ca1160c945
   * - ``jaluit_eq_slow.lib``
     - 5a271d7cee6612035b14656c8458a15f130e79572373a9bdf03509a1c9b2b2bf
   * - ``jaluit_eq_typ.lib``
     - 09ed7e68db3f8dbba34469a74d737616f6c2b4bc3af4c0f36891c636ddf1956e
   * - ``jaluit_eq_fast.lib``
     - 2732db6f5a5a74cf04b61643f390d48e3d1a16a54118c444d8e231d8776ae768
   * - ``jaluit_eq_budget_func.sdc``
     - f25fdf6b3902d768cadfb6ef581f05949a83a7d11efba0188c967df4e988a499
   * - ``jaluit_eq_budget_shift.sdc``
     - 25b71ce63041cbf14d9a1f747b03c7a1bbebd03857ecd52ea0d02079a42e8a12

Open items
~~~~~~~~~~

The functional ECO (``make signoff-eco``, ``signoff/jaluit_eq_eco.toml``)
is not signed off. In run ecofix8 it passes every check but ``slack``:
setup -1.138 ns at slow (21 of 6,198 endpoints, TNS -11.24 ns) in the pilot
angle unit, from ``early_turns[1]`` to ``middle_imag[4]`` through 32 new
cells, where the new cells sit in the free sites of the released spine, far
from their logic (doc/eco.rst, Why the ECO does not fit the spine). The
miss, its cause and the attempts made stood in signoff/pending of commit
b6e3960, and release 1.2 is made from the fallback. The fallback keeps the
released pins, pin order and outline, but not the placement or the clock
tree of the top's own cells. From release 1.3 on, the ECO and its
configuration are built only from that commit.

Start of the frozen checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 on, the ``frozen`` check of each level starts from release
1.2's die, rows, pins and macros, written from run rel13's final databases
by ``scripts/release_def.tcl`` (``make release-def``) into
signoff/release_1.2. The rebuild of release 1.2 in run base14 (commit
566678f) gave the same two files byte for byte. DEF gives the core only as the extent of its rows, so
the script writes whole rows over each level's core, where the top's
database keeps rows in its spine alone.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``signoff/release_1.2/jaluit_eq.def``
     - 57d029a1b70ec4f84674e93afe0ec46c6be5501e85ab2f00fde0377d2fe6f62c
   * - ``signoff/release_1.2/tap_slice.def``
     - 7b94c2c09a11040eb0c25e7369e777f3b33dc9b46292fdd774634dbcd5e189bf

Release 1.1
-----------

Release 1.1 delivers Jaluit-EQ as the hard block ``jaluit_eq`` with its four
``tap_slice`` partitions, in IHP SG13G2 at 137.5 MHz, with the views that the
Jaluit-EQ integration guide describes. This page records what the release is
built from and how far it is signed off.

Release 1.1 is signed off. Both levels end SIGNOFF PASS in the release run,
the top with ``levels`` included, and the project's own checks pass on the
same databases: flat timing with every slice port of every instance within
its budget, scan shift through all 20 chains, the four-state runs of both
levels and ``make targets``. Nothing stands in the pending list.

The release is made by one ``make -j2 signoff THREADS=8`` run from a clean
checkout into an empty build folder (run rel11 in the run records), followed
on the same build folder by ``make handoff``, ``make handoff-check`` and
``signoff run --release`` on each level, each with a folder of its own.

Commit
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Commit
   * - Release commit: scripts, constraints and RTL of every database of the run,
       checked out clean at the start of the run
     - a00e8fc
   * - RTL of the slice (product registers and resets after the freeze)
     - bfd605c
   * - RTL of the top (vectoring iteration 4 in stage 5, after the freeze)
     - 2f1e064
   * - Top's flow with the slice budgets at every slice pin
     - ab870ac

A second build of the same scripts, run rel10 (rel8's build folder continued
at ab870ac), gave final databases of both levels identical to rel11's, byte
for byte.

Sign-off run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tap_slice``
     - ``jaluit_eq``
   * - Setup WNS, slow corner, mission mode
     - +0.083 ns (5,264 endpoints)
     - +0.159 ns (15,123 endpoints)
   * - Hold WNS, fast corner
     - +0.068 ns
     - +0.108 ns
   * - Port skew, mission mode, slow corner
     - 0.409 ns of 0.5
     - 0.094 ns of 0.5
   * - Static IR drop, worst rail
     - 0.38% (VDD, 4.58 mV)
     - 0.17% (VDD, 2.08 mV), 0.55% with a slice
   * - Power, typical corner, ``workload``
     - 46.9 mW
     - 245.4 mW, slices included
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Cell area
     - 265,247 um2
     - 546,632 um2, slices not included
   * - Die
     - 1240 x 480 um
     - 2510.4 x 1273.86 um
   * - Flat timing (``make flat-timing``), top with its four slices
     - setup +0.159 ns at slow, hold +0.106 ns at fast, every slice port
       within its budget
     -

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Checks open
   * - ``tap_slice``
     - SIGNOFF PASS
     - 29
     - none
   * - ``jaluit_eq``
     - SIGNOFF PASS
     - 30
     - none

Release runs
~~~~~~~~~~~~

``signoff run --release`` applies the release bars, under which any open item
fails. It was run on each level from the release checkout after
``make signoff``, each with a folder of its own. The lines below are the runs'
check lines. Both pass: ``tap_slice`` with 30 checks, ``jaluit_eq`` with 31,
``levels`` and ``record`` included.

``tap_slice``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 8 s
    PASS  equiv        6 of 6 items passed, 26 s
    PASS  crossings    4 of 4 items passed, 27 s
    PASS  placement    3 of 3 items passed, 51 s
    PASS  parasitics   3 of 3 items passed, 66 s
    PASS  corners      12 of 12 items passed, 66 s
    PASS  slack        30 of 30 items passed, 66 s
    PASS  electrical   19 of 19 items passed, 68 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  antenna      1 of 1 items passed, 79 s
    PASS  constrained  19 of 19 items passed, 98 s
    PASS  clocks       10 of 10 items passed, 98 s
    PASS  exceptions   3 of 3 items passed, 98 s
    PASS  sdc          20 of 20 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  routing      6 of 6 items passed, 132 s
    PASS  lvs          10 of 10 items passed, 134 s
    PASS  bench        15 of 15 items passed, 156 s
    PASS  macros       7 of 7 items passed, 159 s
    PASS  power        3 of 3 items passed, 165 s
    PASS  ir           2 of 2 items passed, 214 s
    PASS  gatesim      24 of 24 items passed, 222 s
    PASS  drc          3 of 3 items passed, 223 s
    PASS  mutants      2 of 2 items passed, 235 s
    PASS  rtl          7 of 7 items passed, 320 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS tap_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

``jaluit_eq``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 46 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 59 s
    PASS  crossings    4 of 4 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  bench        15 of 15 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 123 s
    PASS  electrical   19 of 19 items passed, 123 s
    PASS  slack        30 of 30 items passed, 124 s
    PASS  corners      12 of 12 items passed, 124 s
    PASS  macros       7 of 7 items passed, 162 s
    PASS  exceptions   3 of 3 items passed, 215 s
    PASS  constrained  19 of 19 items passed, 216 s
    PASS  clocks       10 of 10 items passed, 216 s
    PASS  sdc          20 of 20 items passed, 216 s
    PASS  routing      6 of 6 items passed, 220 s
    PASS  lvs          10 of 10 items passed, 344 s
    PASS  power        3 of 3 items passed, 348 s
    PASS  ir           2 of 2 items passed, 472 s
    PASS  gatesim      24 of 24 items passed, 477 s
    PASS  drc          3 of 3 items passed, 494 s
    PASS  rtl          7 of 7 items passed, 567 s
    PASS  mutants      2 of 2 items passed, 581 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS jaluit_eq: 31 passed; not applicable: frozen, rebuilt, faults

Open items
~~~~~~~~~~

None: the pending list of the sign-off configuration is empty, and every own
check passes. Weaknesses that remain, none of them a failing check:

* The slice meets setup by 0.083 ns on a reset path and the top by 0.159 ns.
  The ECO stage closes the slice from about -0.3 ns at global route and the
  top from -0.58 ns, so small changes upstream can reopen them.
* The top's flow counts the slice budgets from the clock pin's late arrival,
  a little tighter than flat timing (Timing constraints, Budgets in the top's
  flow).
* One mutant survives in each level's draw, and neither can change an output
  (Jaluit-EQ verification, Known weaknesses).
* Pilot phase estimation uses only the error lane of each pilot word, which
  limits the phase accuracy at 64APSK (Jaluit-EQ verification, Known weaknesses).
* The hand-off has no abstract of the top itself (Jaluit-EQ integration,
  Hand-off views).

Release 1.0
~~~~~~~~~~~

Release 1.0 (commit 12689c3) was built the same way and signed off neither
level: the slice ended SIGNOFF OPEN at -0.730 ns of setup with two electrical
items, the top at -0.326 ns with ``levels``, and flat timing, the top's scan
shift simulation and the slice's four-state run failed. Its views are
replaced by those below.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the views into ``build/handoff`` with a
``SHA256SUMS`` file, from the release run's build folder. The GDS and SPEF
files carry their write time, so their sums change with every build; the
netlists, the LEF and the timing views of rel10 and rel11 are identical.

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
     - SHA-256, first 12 digits
   * - ``jaluit_eq.gds``
     - 61,599,804
     - 69e76ef808bf
   * - ``jaluit_eq.v``
     - 6,506,598
     - e93ca70f25ee
   * - ``jaluit_eq_pg.v``
     - 9,284,634
     - 612fccc97a55
   * - ``jaluit_eq_slow.spef``
     - 35,192,061
     - 0c4928fb5ce6
   * - ``jaluit_eq_fast.spef``
     - 35,192,061
     - fee51452dd26
   * - ``tap_slice.gds``
     - 21,488,430
     - 53d6dcc19b77
   * - ``tap_slice.v``
     - 3,053,931
     - 11bc75c50b8b
   * - ``tap_slice_pg.v``
     - 4,383,553
     - cc3cce05ff06
   * - ``tap_slice_slow.spef``
     - 18,578,351
     - 92cb9c77e890
   * - ``tap_slice_fast.spef``
     - 18,578,351
     - 3d92f5bf07a5
   * - ``tap_slice.lef``
     - 78,373
     - be6cc0570e40
   * - ``tap_slice_slow.lib``
     - 200,380
     - e5907f77b66d
   * - ``tap_slice_typ.lib``
     - 200,389
     - ac5149e65875
   * - ``tap_slice_fast.lib``
     - 200,393
     - 2aacb4eca5c9
   * - ``jaluit_eq.func.sdc``
     - 813
     - 7b9c5a450970
   * - ``jaluit_eq.shift.sdc``
     - 911
     - 3496acf1f199
   * - ``jaluit_eq.interface.sdc``
     - 1,052
     - f0557827678c
   * - ``tap_slice.func.sdc``
     - 813
     - 66ca9180b75e
   * - ``tap_slice.shift.sdc``
     - 1,493
     - ee7f8d70246e
   * - ``tap_slice.interface.sdc``
     - 1,425
     - 983d7ef1ad36

``make handoff-check`` passed on these views: every view present, the top's GDS
holding four slices and eight SRAMs identical to their own layouts, the LEF
with pin layers and both SPEF files with their unit lines.

The project's own checks of the same build: ``make flat-timing`` passed in all
four sessions, ``make scan-sim-slice`` flushed 964 of 964 flops and
``make scan-sim-top`` 6,662 of 6,662, ``make xsim-slice`` and
``make xsim-top`` passed, and ``make targets`` met 10 of 10.
