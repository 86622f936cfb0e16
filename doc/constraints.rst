Timing constraints
==================

Jaluit-EQ has one clock, ``clk``, and two modes. In mission mode (``func``)
the period is 7.272 ns and ``scan_en`` is held at 0. In scan shift
(``shift``) the period is 40 ns and ``scan_en`` is left free, so that its
tree to the scan flops and the clock gates is timed as data. Each level has
one SDC file for each mode and one file of interface budgets that both modes
read.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constraints/jaluit_eq.func.sdc``
     - Top clock in mission mode, derates, scan enable at 0, scan ports
   * - ``constraints/jaluit_eq.shift.sdc``
     - Top clock in scan shift, derates, scan enable free, tester budgets
   * - ``constraints/jaluit_eq.interface.sdc``
     - Top drivers, loads and port budgets of the functional ports
   * - ``constraints/tap_slice.func.sdc``
     - Slice clock in mission mode, derates, scan enable at 0, scan ports
   * - ``constraints/tap_slice.shift.sdc``
     - Slice clock in scan shift, derates, scan enable free, scan budgets
   * - ``constraints/tap_slice.interface.sdc``
     - Slice drivers, loads and port budgets, one set for all four instances

The SDC files are read from the root of the repository.

Clock
-----

Both levels use an uncertainty of 0.22 ns for setup and 0.05 ns for hold, and
derate every cell and net delay by 0.95 (early) and 1.05 (late). Every port
delay counts from the mean clock arrival at the registers of its level, which
``at_mean_arrival clk`` gives once the clock tree is built. Before the tree
the same command gives the ideal clock, so one file serves every stage of the
flow.

Since release 1.3 the slice's window is selected from its history registers
by ``slice_index`` and feeds the filter's product registers without a
register between (doc/spec.rst, Filter). The setup check would then time the
select from the ``slice_index`` port through the multipliers, a path that
never switches: the top ties the index of every instance to a constant. The
slice's interface budgets therefore put the setup check of paths from
``slice_index`` on the second edge and leave their hold check on the first
(``set_multicycle_path`` in ``constraints/tap_slice.interface.sdc``). The
proof is the top's netlist, in which both bits of each instance's index come
from tie cells and spell its own number: ``make targets`` checks this on the
final top netlist and reports it as ``slice index tied``. A copy of that
netlist with one tie cell replaced by a buffer, and another with two
instances on the same tie, each failed the check.

Release 1.4 tried release 1.2's window register again, which would drop the
exception. It costs timing in this slice. With the register and no other
change the placed slice missed setup by 0.298 ns (TNS 4.21 ns, run
exp15A), against 0.031 ns (TNS 0.05 ns) without it (run exp15B, as release
1.3). The routed slice of run dev15, with the register, stood at -0.538 ns
before the ECO passes and -0.729 ns after the first, where release 1.3 stood
at -0.045 ns. The worst path is not the window's own but the update's
complex product: its multiplier moved 300 um west into the SRAM channel, far
from the product registers, as the placement reacted to the 80 added
registers. Release 1.4 therefore keeps the window of release 1.3 and this
exception.

Apart from that, the only exception is the case analysis on ``scan_en`` in mission mode. The
implementation flow lifts it after reading the SDC, so that repair buffers
the scan enable and sees the shift paths, and the slice's timing views are
written with it lifted, so that they carry the setup and hold of the slice's
``scan_en`` pin. With the case analysis lifted, the flow would time the scan
enable's setup within the 7.272 ns mission clock, where sign-off times it in
the shift mode at 40 ns only; on the slice's global routes its 66 endpoints
were then the worst setup paths (-1.15 ns, run ``slice-flush``) and drew
repair away from the real ones. The flow therefore declares a setup false path
from ``scan_en`` (``time_scan_enable_for_hold`` in ``flow/common.tcl``), and
times its hold. This is a flow setting, not a constraint: the check that
covers the setup it leaves out is sign-off's shift mode and
``scripts/scan_enable_timing.tcl`` below. Sign-off reads the files as they are.

Scan enable
-----------

In scan shift ``scan_en`` keeps the input delay of the top's interface
budget (0.0 / 1.0 ns) and reaches the scan enable pin (``SCE``) of every scan
flop and clock gate as data at the 40 ns period. At the slice the shift mode
gives it a budget of its own, 0.0 / 24.0 ns in place of the functional
0.0 / 4.0 ns: the enable changes only between shift and capture, so the top's
distribution to the four slices takes 60% of the shift period and the slice's
own the rest (``constraints/tap_slice.shift.sdc``). The flow times the enable
for hold only, and the top's placement repair leaves it as a string of size-1
repeaters across the die, which reached the slice pins 4.6 to 19.3 ns after
the top's clock at slow in the flat timing of run rel3 (flat slack at least
13.8 ns) and missed the functional 4.0 ns. In the flat timing of the trial
``top-fallback`` (runs/README.rst, Sixth pass) both shift-mode sessions pass
against this budget. The chains shift while it is high. In mission mode it stays at 0 by
case analysis, so the capture paths through the scan multiplexers are not
timed there.

``scripts/scan_enable_timing.tcl`` checks it on the routed netlists and the
extracted wires, the top with its four slices flat, one corner a session.
On the layouts of runs ``slice-incremental`` and ``top-incremental``:

.. list-table::
   :header-rows: 1

   * - Level
     - Enable pins timed
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - ``tap_slice``
     - 872 of 872 (868 scan flops, 4 clock gates)
     - +32.538
     - +0.116
   * - ``jaluit_eq``, flat
     - 6,090 of 6,090 (6,059 scan flops, 31 clock gates)
     - +32.104
     - +0.191

Run it from the root of the repository, for example::

    SCAN_LEVEL=tap_slice SCAN_CORNER=fast SLICE_DIR=build/tap_slice TOP_DIR=build/jaluit_eq \
      FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT sta -no_init -exit scripts/scan_enable_timing.tcl

Top ports
---------

All inputs are driven by ``sg13g2_buf_4`` and all outputs carry 20 fF. Every
input is registered at its pin and every output comes from a register, so the
front-end inputs keep about 2.3 ns inside the die and the symbol outputs about
3.7 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay (ns, min / max)
     - Output delay (ns, min / max)
   * - ``fe_valid_i``, ``fe_tag_i``, ``fe_sample_i``
     - west
     - 0.0 / 4.7
     -
   * - ``fe_agc_*``, ``fe_timing_*``
     - west
     -
     - 0.0 / 4.7
   * - ``sym_valid_o``, ``sym_tag_o``, ``sym_data_o``
     - east
     -
     - 0.0 / 3.3
   * - ``rst_n``, ``scan_en``
     - south
     - 0.0 / 1.0
     -
   * - ``scan_in``, ``scan_out`` in mission mode
     - south
     - 0.0 / 2.0
     - 0.0 / 2.0
   * - ``scan_in``, ``scan_out`` in scan shift
     - south
     - 0.0 / 8.0
     - 0.0 / 8.0

The scan ports are also timed in mission mode, against the functional clock,
so that the last flop of every chain stays constrained.

Slice budgets
-------------

The first slice budgets came from the first floorplan (slices 1160 um wide
and 530 um high, a spine of 140 um). They were derived again for the frozen
outline (slices 1500 x 480 um, spine 264.6 um, doc/floorplan.rst) from the
delays that flat timing measured outside each slice port on runs
``slice-final`` and ``top-final`` (see Flat timing below), worst instance,
slow corner, with the late derate. Each budget covers the worst measured
outside delay, and the slice keeps what the period leaves: 7.272 - 0.22 ns of
uncertainty - the budget. A scan flop has a clock-to-output delay of about
0.4 ns and a setup time of about 0.35 ns. Every input is driven by
``sg13g2_buf_4``. One set of delays and one pin placement serve all four
instances, because the lower row is the upper row turned by 180 degrees and
every hop has the same length in both rows.

The present floorplan (slices 1240 x 480 um with stacked SRAMs, spine
313.74 um, doc/floorplan.rst) kept these budgets: the column measured flat
below is from the runs of the derivation above, and flat timing of run rel11
on the present floorplan finds every port of every instance within them at
both corners and in both modes (Flat timing below), so none was changed.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay (ns, min / max)
     - Outside the slice, measured flat
     - Left inside the slice
   * - ``chain_lane_i``, ``chain_sample_i``
     - input 0.0 / 3.7
     - 2.34 (register and output path of the previous slice, and the hop)
     - 3.35 to the history register beside the pins
   * - ``chain_lane_o``, ``chain_sample_o``
     - output 0.0 / 3.7
     - 2.94 (hop and input path of the next slice)
     - 3.35 from the history register to the east pins
   * - ``psum_real0_o`` to ``psum_imag1_o``
     - output 0.0 / 5.0
     - 4.87 (wire from the pin across the spine, 15-bit pair adder, setup)
     - 2.05 for the partial-sum register and its wire to the pins
   * - ``err_valid_i``, ``err_lane_i``, ``err_real_i``, ``err_imag_i``
     - input 0.0 / 3.1
     - 3.05 (broadcast register at the centre, wire to the farthest slice)
     - 3.95 to the error input register
   * - ``cfg_*``
     - input 0.0 / 3.0
     - 2.94 (register in the input unit at the west end, up to 1.85 mm of
       wire to ``u_slice1`` and ``u_slice2``)
     - 4.05 to the configuration registers and the clock gates' enables
   * - ``rst_n``, ``scan_en``
     - input 0.0 / 4.0
     - 3.68 (top budget of 1.0 at its pin, the reset tree across the die)
     - 3.05, of which the hold clock gate at the tree's root needs about
       1.1 ns for its early clock
   * - ``slice_index``
     - input 0.0 / 0.5, setup on the second edge
     - Tie cell at the top, which never switches after power-up
     -
   * - ``scan_in``, ``scan_out`` in mission mode
     - 0.0 / 3.5
     - about 3.3 (the top's scan wiring from and to the south pins)
     - 3.55
   * - ``scan_in``, ``scan_out`` in scan shift
     - 0.0 / 10.0
     - Tester budget at the top (8.0), up to 1.2 mm from the south pins
       (1.0), margin (1.0)
     - 29.8
   * - ``scan_en`` in scan shift
     - input 0.0 / 24.0
     - 4.6 to 19.3 at slow (run rel3, flat), the top's repeaters across the die
     - 16.0 of the 40 ns shift period, to every scan flop and clock gate

The two halves of a chain hop keep the split of the first budgets, 3.7 ns
on each side, because the chain already fits it in flat timing. The chain
outputs carry 60 fF for the hop wire. The partial sums and the scan outputs
carry 30 fF.

All minimum delays are 0.0 ns, so hold is checked as if the far side launched
at the clock edge with no delay.

Budgets in the top's flow
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow repairs towards these budgets. Its paths through a slice port
are timed end to end from the slice's view, so a path with positive total
slack can still spend more than its budget outside the slice: in run rel8 the
top's flow never saw the 5.175 ns that four bits of ``psum_real0_o`` of
``u_slice1`` took against 5.0 ns, with +1.043 ns of flat slack. From placement
on, every stage of the top (``flow/jaluit_eq/budgets.tcl``) reads the maximum
delays and the setup uncertainty of the slice's functional constraints and
constrains each port pin of each instance, counted from the instance's clock
pin:

* a slice output gets an input delay of period - uncertainty - budget +
  latency, which the top's loads must meet by the capture edge;
* a slice input gets an output delay of period - uncertainty - budget -
  latency, which the top's drivers must reach.

The latency is the slow view's mean clock arrival at the slice's registers
after its clock pin (``tap_slice_slow.latency``). A hop from one slice
straight into the next would count both budgets and no register, so the
paths from these start points to these end points are false for setup: the
hop stays timed from the first slice's registers through the next slice's
view. Only setup budgets are constrained; the hold budgets of 0.0 ns stay with
hold repair and flat timing. Sign-off's constraints are unchanged.

The constraint takes the clock pin's late arrival, where flat timing takes
each instance's mean register arrival midway between early and late, and an
input at its pin, ahead of the slice's port buffer that flat timing counts
inside. It is therefore a little tighter than the flat check. Read on rel8's
final top database: ``u_slice1`` ``psum_real0_o[2]`` at -0.226 ns (flat
margin -0.175 ns) and ``u_slice3`` ``scan_out[0]`` at -0.075 ns (flat margin
+0.157 ns, where the flat design also moves the reference register of the
top's own port budget); every other pin passed.

Flat timing
-----------

``make flat-timing`` times both levels flat and sets the delay that each
slice port sees outside its slice beside the budget above. Run rel11 (the
release run, runs/README.rst), mission mode, slow corner, worst instance:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ns)
     - Outside the slice (ns)
     - Instances over
   * - ``psum_*``
     - 5.0
     - 4.470 (``u_slice3``)
     - none
   * - ``rst_n``
     - 4.0
     - 3.575 (``u_slice0``, flat slack +0.434)
     - none
   * - ``scan_in``, ``scan_out`` in mission mode
     - 3.5
     - 2.954, 2.752 (``u_slice1``)
     - none
   * - ``err_*``
     - 3.1
     - 2.283 (``u_slice3``)
     - none
   * - ``cfg_*``
     - 3.0
     - 2.163 (``u_slice1``)
     - none
   * - ``chain_*``
     - 3.7
     - 2.492 (``u_slice3``)
     - none

At the fast corner every port stays above its hold budget of 0.0 ns (least
0.035 ns, ``scan_in`` of ``u_slice0``), and in scan shift every port meets
its budget, ``scan_en`` included (20.826 ns against 24.0 in ``u_slice1``).
Before the top's flow constrained the slice pins to these budgets, the same
floorplan gave 5.175 ns on four bits of ``psum_real0_o`` of ``u_slice1``
(run rel8, flat slack +1.043 ns).
