Jaluit-EQ release 1.0
=====================

Release 1.0 delivers Jaluit-EQ as the hard block ``jaluit_eq`` with its four
``tap_slice`` partitions, in IHP SG13G2 at 137.5 MHz, with the views that the
Jaluit-EQ integration guide describes. This page records what the release is
built from and how far it is signed off.

The release is made by one ``make signoff`` run from a clean checkout of the
release commit, followed by ``make handoff`` on the same build folder. Until
that run exists, the figures below come from the runs of the second pass and
name their run. The final run replaces every one of them, and a field without
a figure is filled from it.

Commit
------

.. list-table::
   :header-rows: 1

   * - Item
     - Commit
     - Run
   * - Release commit, from which the final run builds every view
     - to be set by the final run
     -
   * - RTL (frozen)
     - d11b834
     - RTL freeze of the design specification
   * - Flow that built the layouts of the current figures
     - f2bd646
     - ``slice-incremental``, ``top-incremental``
   * - Sign-off configuration of the top's current figures
     - 11f62fb
     - second full ``signoff run`` of the top
   * - Hand-off target and flat timing of the current figures
     - 45ec0bc
     - ``make handoff``, ``make flat-timing``

Sign-off run
------------

The release figures come from a single ``make signoff`` run, which builds the
slice, its views and the top, runs ``signoff run`` on both levels and then the
project's own checks. No such run has been made on one commit yet. The current
figures come from the runs ``slice-incremental`` and ``top-incremental`` and
from the sign-off runs made on their databases (Runs, Second pass).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tap_slice``
     - ``jaluit_eq``
     - Run
   * - Setup WNS, slow corner, mission mode
     - -0.959 ns (152 endpoints)
     - -1.562 ns (28 endpoints)
     - second pass, sign-off
   * - Hold WNS, fast corner
     - +0.035 ns
     - +0.037 ns
     - second pass, sign-off
   * - Static IR drop, worst rail
     - 0.121%
     - 0.310%
     - second pass, sign-off
   * - Power, typical corner, ``workload``
     - 54.92 mW
     - 275.7 mW, slices included
     - second pass, sign-off
   * - Flat setup and hold WNS
     - setup -1.562 ns, hold +0.016 ns
     -
     - ``make flat-timing``, second pass
   * - Die
     - 1500 x 480 um
     - 3030.24 x 1224.72 um
     - second pass

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Checks open
     - Run
   * - ``tap_slice``
     - SIGNOFF OPEN
     - 26
     - slack, electrical
     - ``slice-incremental``, sign-off
   * - ``jaluit_eq``
     - SIGNOFF OPEN
     - 29
     - slack, levels
     - ``top-incremental``, second full sign-off run (commit 11f62fb)

The release needs SIGNOFF PASS on both levels. The top's ``levels`` check
passes only once the slice's own run passes.

Release runs
------------

The release bars are checked with ``--release`` on each level, from the root
of the release checkout after ``make signoff``. Nothing may be open in these
runs, so every row of the pending list must be closed first. Their output
lines are copied here from the final run.

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Output (last line)
   * - ``tap_slice``
     - ``signoff run signoff/tap_slice.toml --release``
     - not run
   * - ``jaluit_eq``
     - ``signoff run signoff/jaluit_eq.toml --release``
     - not run

The full output of each run, with one line for every check, goes below its
level.

``tap_slice``::

    not run

``jaluit_eq``::

    not run

Open items
----------

Each item below stands in the pending list of the sign-off configuration,
except the last, which the hand-off work found.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Slice setup
     - -0.959 ns at slow, 152 of 1,808 endpoints, TNS -41.0 ns, in the
       coefficient accumulate
     - ``slice-incremental``, sign-off
   * - Slice port buffers
     - 94 slice ports meet logic with no buffer between
     - ``slice-incremental``, sign-off
   * - Top setup
     - -1.562 ns at slow, 28 of 5,620 endpoints, TNS -11.8 ns, from the input
       unit's sample registers into the timing-error products
     - ``top-incremental``, sign-off
   * - Levels
     - the slice's run is OPEN, so the top's ``levels`` check cannot pass
     - ``top-incremental``, sign-off
   * - Outline
     - 2.47:1 against about 2:1
     - second pass
   * - Slice port budgets in flat timing
     - five port buses over budget at slow by up to 0.418 ns, five
       partial-sum bits under the hold budget at fast by up to 24 ps, every
       port with positive flat slack
     - ``make flat-timing``, second pass
   * - Four-state reset runs
     - ``scan_out[2]`` of the slice and ``sym_data_o`` of the top unknown
       after reset
     - ``make xsim-slice``, ``make xsim-top``, second pass
   * - Strict antenna deck on the top's GDS
     - two inputs in ``u_slice0`` at cumulative Metal4 ratios of 205.4 and
       201.3 against 200
     - ``make antenna-strict``, second pass
   * - Typical view of the slice in the top's sign-off
     - the top's run read a ``tap_slice_typ.lib`` from an earlier slice
       database, with a mean register clock arrival of 0.941 ns against
       0.984 ns of the final slice. ``make abstract-slice`` rebuilds it.
     - ``top-incremental``, sign-off

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` with a
``SHA256SUMS`` file. The release carries the sizes and checksums of the final
run. The sizes below come from ``make handoff`` at commit 45ec0bc on the
databases of the second pass.

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
     - SHA-256, first 12 digits
   * - ``jaluit_eq.gds``
     - 72,495,410
     - from the final run
   * - ``tap_slice.gds``
     - 31,035,298
     - from the final run
   * - ``jaluit_eq.v``, ``jaluit_eq_pg.v``
     - 6,645,070, 9,469,126
     - from the final run
   * - ``tap_slice.v``, ``tap_slice_pg.v``
     - 4,172,091, 6,007,489
     - from the final run
   * - ``jaluit_eq_slow.spef``, ``jaluit_eq_fast.spef``
     - 36,876,901 each
     - from the final run
   * - ``tap_slice_slow.spef``, ``tap_slice_fast.spef``
     - 26,978,225 each
     - from the final run
   * - ``tap_slice.lef``
     - 43,613
     - from the final run
   * - ``tap_slice_slow.lib``, ``tap_slice_typ.lib``, ``tap_slice_fast.lib``
     - 199,401, 199,402, 199,404
     - from the final run
   * - ``jaluit_eq.func.sdc``, ``jaluit_eq.shift.sdc``,
       ``jaluit_eq.interface.sdc``
     - 813, 785, 1,052
     - from the final run
   * - ``tap_slice.func.sdc``, ``tap_slice.shift.sdc``,
       ``tap_slice.interface.sdc``
     - 813, 787, 1,425
     - from the final run
