Jaluit-EQ power
===============

Jaluit-EQ release 1.2 takes 247.8 mW at the typical corner (1.20 V, 25 C) in
mission mode on the bench's ``workload`` run: 46.87 mW in each of the four
slices and 60.33 mW in the top's own cells. Release 1.3 recovers power at
unchanged function, throughput, loop count, outline, pins and pin order, to
at most 40.0 mW a slice and 212.0 mW for the whole block, both as sign-off
measures them. This page gives where release 1.2's power goes, and the
savings taken from it.

Every figure below is sign-off's ``power`` check: the final netlist with the
typical corner's extracted parasitics, annotated with the activity of the
``workload`` run of the locked testbench on that netlist, at 7.272 ns. The
check counts each slice by the slice's own run (the activity of
``dut.u_slice0``). It counts no glitches. The breakdowns come from its
``power/instances.tsv``, read by ``scripts/power_report.py`` with the final
netlist (``make power-report``), which gives each instance a kind and a unit.

Release 1.2 by level and kind
-----------------------------

The figures are from run rel13 (release 1.2, commit b6e3960), and the
baseline run base14 of this release's first commit rebuilt the same
databases (runs/README.rst, Release 1.3).

.. list-table::
   :header-rows: 1

   * - Kind
     - Slice (mW)
     - Top's own cells (mW)
   * - SRAM ports (two a slice)
     - 16.77
     - none
   * - clock tree buffers, their own cells
     - 4.24
     - 10.08
   * - clock tree wires and register clock pins, switched by the tree
     - 2.34
     - 5.95
   * - clock gates
     - 0.04
     - 0.04
   * - registers (964 and 2,874)
     - 9.42
     - 21.84
   * - of which the clock pins' internal energy
     - 5.74
     - 14.27
   * - combinational logic
     - 7.84
     - 13.16
   * - buffers and inverters of repair, hold and ports
     - 6.23
     - 9.26
   * - leakage
     - 0.004
     - 0.008
   * - total
     - 46.87
     - 60.33

The clock tree buffers' switching column is the energy of the clock nets
that they drive, wire and sink pins together. The clock pins' share of the
registers is a least-squares fit of each register's internal power against
its clock edges and output toggles: 0.04 pJ an edge, 0.08 to 0.09 pJ an
output toggle. The SRAM figure is two writes and two reads a cycle: the
kit's Liberty charges 33.4 pJ for a write and 26.0 pJ for a read on an edge
with ``*_MEN`` high (33.45 pJ and 26.01 pJ to four places) and nothing with
it low, so 4.60 mW a write port and 3.58 mW a read port at 137.5 MHz, and
0.41 mW in the address and data pins.

Of the 224 clock buffers of the slice, 212 are ``sg13g2_buf_16`` and 101 of
them are leaves, each driving at most eight registers. The top has 626 clock
buffers, 566 of them ``sg13g2_buf_16`` and 337 of those leaves. The typical
Liberty gives a ``sg13g2_buf_16`` 0.156 pJ a cycle in its own cells, a
``sg13g2_buf_8`` 0.078 pJ and a ``sg13g2_buf_4`` 0.038 pJ (both edges, at a
small input slew), so 21.4 uW, 10.7 uW and 5.2 uW at 137.5 MHz. The slice's
clock buffers average 19.2 uW of internal power in the report, a little
below the Liberty figure at a small slew. A ``buf_4`` also puts 3.7 fF on the
level above where a ``buf_16`` puts 17.0 fF.

Release 1.2 by unit
-------------------

Registers and macros are given the unit of their names, clock buffers the
unit of the gated clock they carry (the ungated tree is the clock root), and
a combinational cell the unit of the registers it feeds.

.. list-table::
   :header-rows: 1

   * - Slice unit
     - Power (mW)
     - Of which
   * - sample store (``u_store``)
     - 18.08
     - SRAMs 16.77, registers 0.80
   * - update (``u_update``)
     - 10.49
     - registers 2.75, logic and buffers 6.39, gated clock tree 1.32
   * - filter (``u_fir``)
     - 7.69
     - registers 3.21, logic and buffers 4.48
   * - chain (``u_chain``)
     - 5.06
     - registers 2.65, gated clock tree 1.07
   * - clock root
     - 4.19
     - ungated tree to 493 registers and both SRAMs
   * - ports
     - 1.37
     - port buffers

.. list-table::
   :header-rows: 1

   * - Top unit
     - Power (mW)
     - Of which registers
   * - clock root
     - 15.18
     - none (the tree to 2,352 ungated registers, 15 clock gates and four
       slices)
   * - slicer (``u_loop/u_slicer``)
     - 5.01
     - 2.93
   * - combiner (``u_loop/u_combiner``)
     - 3.78
     - 2.13
   * - input (``u_input``)
     - 3.62
     - 2.04
   * - derotator
     - 3.21
     - 1.26
   * - timing-error detector (``u_timing``)
     - 3.20
     - 1.49
   * - vectoring
     - 3.04
     - 1.15
   * - rotators, lanes 0 and 1
     - 6.02
     - 2.15
   * - AGC (``u_agc``)
     - 3.01
     - 0.94
   * - error (``u_loop/u_error``)
     - 2.77
     - 1.42
   * - tag line (``u_tag_line``)
     - 2.60
     - 2.36
   * - loop registers (``u_loop``)
     - 1.98
     - 1.84
   * - magnitude, pilot angle, phase, output
     - 4.17
     - 2.15
   * - ports and slice nets
     - 2.74
     - none

Clock gates in the workload
---------------------------

A gate's figure is the share of cycles in which its output clock pulses.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enabled
     - Registers behind it
   * - slice chain and history (hold)
     - 0.996
     - 209
   * - slice update product, shift and coefficients
     - 0.993 to 0.994
     - 82, 82 and 88
   * - slice configuration (store and update)
     - 0.001
     - 5 and 5
   * - top input launch (hold)
     - 0.996
     - 68
   * - top tag line entries (hold)
     - 0.996
     - 16
   * - top configuration registers (13 gates)
     - 0.000 to 0.001
     - 211 in the slicer, 438 in all

The other registers are clocked in every cycle: 493 of the slice's 964 and
2,352 of the top's 2,874. With the gates that are enabled in 99.3% of the
cycles or more, 954 of the slice's registers and 2,436 of the top's take an
edge in nearly every cycle. Among the top's, 158 staged squares of the
slicer and 266 status registers of the tag line change only at a
configuration packet in the workload, and the 160 registers of the error
lane's cosine and sine change in 0.3% of the cycles.

The workload and sustained traffic
----------------------------------

The ``workload`` run is 6,025 cycles. It resets, sends a configuration packet,
acquires, and then carries sustained traffic from 19,085 ns to 43,686 ns
(``bench_sustained_from_ns`` and ``bench_sustained_to_ns``, 3,383 cycles of
2.0 symbols each). ``make power-window`` runs sign-off's power check over
that stretch alone on the same databases (run base14, release 1.2's
databases; the slice reads 46.84 mW there with release 1.2's testbench):

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run (mW)
     - Sustained stretch (mW)
   * - slice
     - 46.84
     - 47.01
   * - top, own cells
     - 60.33
     - 60.45

The whole run stands for mission traffic: 99.6% of its cycles carry sample
words, the SRAMs are written and read in every cycle whatever the data, and
the clock trees and registers, two thirds of the power apart from the SRAMs,
switch in every cycle whether data moves or not. The goals and the
``[power]`` tables stay on the whole run, as in release 1.2, so that before
and after compare.

Plan
----

The savings are in order of milliwatts for the risk they carry. Each
estimate comes from the figures above, and the lane line's figures from the
review of the plan (doc/design_review.rst, Review of release 1.3).

.. list-table::
   :header-rows: 1

   * - Saving
     - Cause
     - Estimate
     - Cost and risk
     - Taken
   * - read only the error lane's SRAM
     - both SRAMs are read in every cycle, and the read data register keeps
       one lane's half
     - 3.58 mW a slice less the lane line's 0.26 mW, or 0.12 mW with the line
       held as lane XOR phase
     - a 13-stage lane line (14 registers, two XORs) in each slice, no pin;
       the lane that drives ``B_MEN`` must equal ``err_lane_i`` in every slot
       whose error is valid (doc/spec.rst, Sample store)
     - yes
   * - clock tree of ``sg13g2_buf_8`` and smaller, leaves of ``sg13g2_buf_4``
     - the tree builder took ``sg13g2_buf_16`` for every level
     - about 3 mW a slice (trial trees on the placed slice: clock group 6.07
       to 3.01 mW at the placement estimate) and 7 to 9 mW at the top
     - a ``buf_4`` leaf is about 0.15 ns slower at slow, so leaves whose
       registers launch a near-critical path keep a ``buf_8``; flow only
     - yes
   * - gate the tag line's status registers
     - 266 registers that only configuration slots use are clocked in every
       cycle
     - 1.5 to 2.3 mW at the top
     - seven clock gates; each register must still hold its slot's status
       when the output takes it (doc/spec.rst, Clock gating)
     - yes
   * - gate the slicer's staged squares
     - 158 registers that load eight times a packet are clocked in every
       cycle
     - 1.0 to 1.35 mW at the top
     - one clock gate
     - yes
   * - write only the error lane's half of each window
     - each word holds both lanes, and a valid error reads one
     - 4.60 mW a slice
     - changes the function for every ``delay`` other than 12, because an
       error then meets another slot's word, whose other half is needed; the
       locked ``store_delays`` run puts every delay in force
     - no
   * - write the SRAMs straight from the window register
     - the write data register (64 registers) only delays the window
     - about 0.45 mW a slice
     - every write moves one edge earlier, and with ``delay`` 31 the first
       read after a reset then meets the write of the same address, which the
       SRAM does not resolve
     - no
   * - drop the window register and select the window from the history
     - the window register copies four samples of the history
     - about 0.4 mW a slice (64 registers less the 16 of the oldest word that
       the select then needs)
     - a four-way select on ``slice_index`` ahead of the products, whose
       stage had 0.55 ns of slack on the trial slice, and a multicycle
       exception from ``slice_index`` (doc/constraints.rst); taken when the
       trial showed the slice above its goal
     - yes, but it saved nothing: synthesis had already merged most window
       bits into history registers with the same inputs (24 window
       registers were left in release 1.2), and the slice of release 1.3
       keeps 978 registers, release 1.2's 964 and the 14 of the lane line;
       the chain's registers take 2.78 mW against 2.65
   * - gate the lane cosine and sine line by a change of its data
     - 160 registers whose data changes in 0.3% of the cycles
     - about 0.9 mW at the top
     - eight 20-bit comparators and eight gates on the loop's path from
       stage 3 to stage 10
     - no, held back for the loop's timing margin

A trial slice with the first form of the plan (run dev14: a lane line of
the plain lane, ``B_MEN`` and ``B_REN`` on one net, a ``buf_16`` root, the
window register still in) measured 38.88 mW, with 11.42 mW in the SRAMs where
two writes and one read a cycle take 12.78 mW. Sign-off's power analysis takes
the pins of a ``when`` condition as independent, so with both read pins on
one net that is high in half the cycles it charged the read on a quarter of
the edges (0.89 mW short a SRAM). ``B_REN`` is therefore held high and
``B_MEN`` alone gates the read, which the Liberty charges 0.30 pJ on an idle
edge (0.04 mW a slice), and that trial stands for 40.67 mW. The lane line as
lane XOR phase (0.15 mW), the ``buf_8`` root and trunk (about 0.3 mW) and the
window taken from the history without its register (about 0.4 mW) were then
added. The second trial slice with every taken saving (run dev14b) measured
39.88 mW: 13.22 mW in the SRAMs, 3.41 mW in the clock tree (6.86 in release
1.2), 9.24 mW in registers and 14.02 mW in logic and buffers. A trial top
built on the first trial's slice views (run dev14t) measured its own cells
as given in runs/README.rst (Release 1.3), which also gives the final
figures of both levels.

What the timing ECO's upsizing costs in power is reported from the final
databases in runs/README.rst (Release 1.3).

Release 1.4
-----------

Release 1.4 adds spare cells to both levels (doc/eco.rst, Spare cells).
They take leakage alone: no spare input moves and no spare flop is clocked.
Their places still move other cells a little, and the first trial slice with
them (run dev15b) read 40.054 mW, 0.17 mW above release 1.3, with 0.15 mW
more in the update and 0.07 mW more in the clock tree. Three trials then
changed one thing each on the same sources:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slice power (mW)
     - Final stage setup (ns)
   * - ``dev15b``
     - none
     - 40.054
     - +0.101
   * - ``exp15E1``
     - no extra clusters at the update and the store
     - 40.006
     - +0.173
   * - ``exp15E2``
     - the clock stage sizes down where paths keep slack
       (``repair_timing -recover_power``)
     - 39.990
     - +0.090
   * - ``exp15E3``
     - both
     - 39.849
     - +0.071

The slice takes the sizing step of exp15E2 and keeps the extra clusters of
the plan. Its power is then 0.01 mW under the goal, the thinnest margin of
any release (runs/README.rst, Release 1.4).
