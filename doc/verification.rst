Jaluit-EQ verification
======================

The top level is verified by one self-checking testbench, ``jaluit_eq_tb``
(tb/jaluit_eq_tb.sv), which holds the design as ``dut``. It plays the front end
and the demapper. In every cycle it drives the input pins from a stimulus file
and, from the first reset edge on, compares every output pin with the value that
the bit-exact and cycle-exact reference model (model/jaluit_eq_model.py) gives
after that edge. The first mismatches are printed with their cycle, pin,
expected and seen value, and the run ends with ``BENCH FAIL``.

The front end is played open loop. The AGC level and the timing error are
compared with the model but not fed back into the stimulus.

Case files
----------

``tests/gen_cases.py`` builds the stimulus of every run, steps the model
through it and writes two files per run into tests/cases/, which
``$readmemh`` reads:

.. list-table::
   :header-rows: 1

   * - File
     - One line per cycle
   * - ``<run>_stimulus.mem``
     - ``rst_n``, ``fe_valid_i``, ``fe_tag_i`` and ``fe_sample_i`` presented before the edge
   * - ``<run>_expected.mem``
     - every output pin after the edge, and the two symbols sent in that cycle's word with the number of the
       window that measures them

The symbols are 32APSK and 64APSK points on the rings of the configuration
registers (32APSK on the reset radii 46, 131 and 243, 64APSK on 35, 84, 150 and
243). A frame of 256 words starts with a frame-start word and carries a pilot
field of two words after every 14 data words. The symbols pass a T/2-spaced
channel whose taps are typed into tests/cases/channel_*.txt, then a carrier
offset, a gain and Gaussian noise from a seeded generator, and are rounded to
the 8-bit samples of the input. Bubbles and configuration packets are placed
between sample words. Configuration words carry random bits in their ignored
fields.

.. list-table::
   :header-rows: 1

   * - Channel
     - Model
   * - ``flat``
     - raised-cosine pulse (roll-off 0.35), no intersymbol interference
   * - ``echo``
     - the same pulse with a -14 dB echo one symbol late and a -20 dB echo one symbol early
   * - ``mild``
     - the same pulse with a -22 dB echo one symbol late
   * - ``late``
     - the pulse sampled a quarter symbol late, for the timing error detector

The generator fails, and writes nothing for that run, unless the model shows
what the run is meant to show: every sample word leaves once and in order
with its own tag, status words leave where and as expected (address, adaptation
state, ``busy`` and ``illegal`` flags, read-back values), and each measured
window meets its error level. Some runs add their own conditions:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - The generator fails it unless
   * - ``reset_mid``
     - its outputs change when every slice keeps its history through the reset that follows the second stretch
       of full-scale words, so that history left over from before a reset would show.
   * - ``reset_short``
     - it holds at least 15 resets of one cycle, among them two between bubbles, six followed by a sample word,
       five followed by a configuration word, one inside a packet, four with a sample word presented and three
       with a configuration word presented during reset.
   * - ``reset_random``
     - its reset is one cycle long and followed by a configuration word, and the model gives the same outputs
       from that reset on when it starts from a second random state.
   * - ``store_delays``
     - the symbol slots of every delay's stretch change when every written delay is moved by one (1 to 2, 31
       to 1), so that a read from a wrong address would show at the outputs.
   * - ``frequency_pilot``
     - at least two frequency loads meet a pilot correction. The phase and frequency gains are equal in this
       run, so the dropped frequency correction equals the applied phase correction and is not zero.
   * - ``config_fields``
     - each of its four loads of ``update_enable`` changes the outputs when any one slice takes the error of the
       load slot with the enable in force before the load instead of the loaded one.

Running
-------

Build the case files after any change of the model or the generator (three
processes at most)::

    python3 tests/gen_cases.py --jobs 3

Build the testbench with Verilator from the repository root, with the RTL
files of design.json, the SRAM model of the PDK, ``FUNCTIONAL`` defined and a
behavioural model of ``sg13g2_slgcp_1`` (Verilator does not read the cell
model of the PDK)::

    verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module jaluit_eq_tb <RTL files> \
        RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v <gate model> \
        tb/jaluit_eq_tb.sv

Then run each test from the repository root::

    obj_dir/Vjaluit_eq_tb +test=workload +period_ns=7.272

``+period_ns`` sets the clock period (7.272 ns when absent). A run passes when
its last line is ``BENCH PASS``. A watchdog ends a run that takes more than
twice its length.

Verilator starts every variable at 0 unless it is told otherwise. For a run
from a random start, add ``+start=random`` for the testbench and Verilator's
own options, which set every flop and every SRAM word of the design to a
value drawn from the seed::

    obj_dir/Vjaluit_eq_tb +test=reset_random +start=random +verilator+rand+reset+2 +verilator+seed+101

The model is compared from the first reset edge on, so the outputs must not
depend on the start state.

design.json lists twelve runs, the most that sign-off's bench check takes,
and they simulate about 42,000 cycles together. The sign-off configuration
lists five more runs as an extra bench (``reset_short``, ``reset_random``
from two random starts, ``store_delays`` and ``frequency_pilot``, about
5,300 cycles), which sign-off's coverage and mutants checks run and its bench
check does not. Run those five as above, or with
``signoff run signoff/jaluit_eq.toml --only coverage``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run (``+test=``)
     - What it shows
     - Review findings
   * - ``workload``
     - Acquisition over the ``echo`` channel, then 3,400 cycles of sustained sample words. It prints the
       symbols per cycle over that stretch (``FIGURE symbols_per_cycle``), which must be 2.0, and the stretch's
       start and end times (``FIGURE sustained_from_ns`` and ``sustained_to_ns``) for the power analysis.
     - O3, B3
   * - ``acquire32``
     - 32APSK over the ``echo`` channel from reset, through constant modulus and radius-directed adaptation to
       decision-directed. Status words every 512 words show the state, which must be 3 at the end.
     - L2, B3
   * - ``acquire64``
     - The same for 64APSK over the ``mild`` channel. The configuration packet is the first word after reset.
     - L2, B3, R2-4
   * - ``config_fields``
     - Every field of every register changed in mid-traffic, with forced adaptation states, phase tracking off,
       the AGC driven to both clamps, ``coefficient_clear``, ``update_enable`` at 0, unused bits set, two writes
       to one register in one packet, and bubbles inside packets. Addresses 9 to 15 and delays 0, 32, 45 and 63
       must be flagged illegal and leave the delay in force. A delay of 13 is legal and its result must match
       the model. The run ends with two rounds of forced constant-modulus adaptation on full-scale words
       (``cma_radius`` 1023, ``step`` 0 and then 3), each from cleared coefficients, in which ``update_enable``
       is switched off and on again by packets of their own. The error of each load slot is large and valid,
       so it must be taken with the loaded enable.
     - O5, O6, L5, R2-2
   * - ``bubbles_packets``
     - A bubble in about 30% of the cycles and packets of one to six words, some interrupted by bubbles, with
       decision-directed adaptation forced. Every sample word is counted on the output in order, and any
       coefficient step from a hold slot shows as a mismatch.
     - O3, R2-1, B3
   * - ``carrier_offset``
     - Acquisition with a carrier offset of 3 MHz and, after a reset, of 5 MHz at 275 Msym/s, with
       ``frequency`` preset 0.1 MHz and 0.15 MHz away. Each must reach decision-directed adaptation and its error
       level.
     - O4, L2
   * - ``reset_mid``
     - One-cycle resets in mid-traffic with a word presented during reset, a word accepted in the first cycle
       after reset, a packet as the first word after reset, resets while a packet is pending and in flight, and
       two resets in a row. Rejected words read back every register at its reset value after a reset. Further
       resets come with every field away from its reset value, with a ``frequency`` write and a
       ``coefficient_clear`` pending, and after full-scale words have filled the stores, where an error taken
       before the fill counter allows it moves the coefficients at once. A second stretch of full-scale words
       ends in a reset, and a packet as the first word after it loads ``delay`` 31 with ``step`` 0 and
       ``cma_radius`` 1023. The first errors that the fill counter lets through then read store words written
       in the first cycles after the reset, whose windows reach back into the cleared history, so a history,
       window or store write data register that missed its reset moves the coefficients.
     - L3, R2-4
   * - ``mode_change``
     - 32APSK acquired to decision-directed, then a packet at a frame boundary that changes modulation, radii
       and step. The transmitter switches to 64APSK on the first word after the packet, and both sides of the
       change are measured.
     - O2, O6, R2-2
   * - ``busy_packets``
     - A second packet ten cycles after the first, rejected with ``busy``. Then second packets at every distance
       across the end of the flight, with bubbles inside, so that a packet is rejected in part. A packet of
       illegal words alone starts a flight, and a packet rejected as a whole does not.
     - R2-3
   * - ``impulse``
     - Single samples at every position of even and odd words with decision-directed adaptation on, so that
       every tap of every slice is updated. The taps are then read back with the update stopped, and each
       read-out sample must give six nonzero symbols. Full-scale words through the grown taps end the run and
       saturate the filter output and the rotator.
     - O1, B3
   * - ``clear_acquire``
     - Acquisition to decision-directed, a ``coefficient_clear`` in mid-traffic that must return the state to
       constant modulus, and acquisition again.
     - L2
   * - ``agc_timing``
     - Four input levels and a quarter-symbol timing offset with bubbles, the AGC at both clamps, and full-scale
       words that drive the timing error, the filter output and the rotator to their limits.
     - none
   * - ``reset_short``
     - Fifteen resets of exactly one cycle, the specified minimum, in sustained traffic with no random bubbles:
       alone between bubbles, followed by a sample word and by a packet in the first cycle after reset, with a
       sample word or a configuration word presented during reset, inside a packet, while a packet waits for
       its sample word and while one is in flight, right after a packet's sample word, and two one word apart.
       Rejected words read back every register after the resets that discard a packet.
     - L3, R2-4
   * - ``reset_random``
     - The design starts from a random state (two Verilator seeds), runs 24 cycles of random words, then takes
       a reset of one cycle with a sample word presented and a packet as the first word after it. Every output
       must match the model from the reset edge on, through the five-word rule and the fill counter.
     - L3, R2-4
   * - ``store_delays``
     - Every legal ``delay`` from 1 to 31 in turn and 12 at the end, each with a ``coefficient_clear`` and 36
       full-scale words under large constant-modulus errors, so that each delay's store reads move the
       coefficients. Delays 0 and 32 written beside 1 and 31 must be flagged illegal and leave the delay in
       force.
     - B3
   * - ``frequency_pilot``
     - A FREQUENCY write at every distance from 0 to 15 words after a pilot field, with a 1 MHz carrier offset,
       so that the load of the written frequency meets a pilot correction in the same cycle.
     - none
   * - ``pilot_phase``
     - 28,000 words of 64APSK over the ``flat`` channel at 20 dB with a fixed carrier phase. It prints the RMS
       phase error of the output symbols (``FIGURE pilot_phase_rms_deg``), which must not exceed the limit
       given under Pilot phase measure.
     - none

Pilot phase measure
~~~~~~~~~~~~~~~~~~~

Release 1.2 changes the model, the case generator and the testbench by the
patch ``eco/02_pilot_phase_tests.patch``, which ``make eco-source`` applies to
a copy of the sources in ``build/jaluit_eq_eco/src`` and from which it
regenerates every case of the copy. ``pilot_phase`` is a run of the ECO
configuration's extra bench (``signoff/jaluit_eq_eco.toml``), since
``design.json`` holds the twelve runs that sign-off allows. The testbench
reads the copy's cases through ``+cases=``.

``pilot_phase`` measures the pilot phase estimate from the output symbols
alone, so it runs on a netlist as it does on the RTL. After reset it acquires
with ``step`` 0. A packet at word 3,072 must report decision-directed
adaptation, and it sets the reset step and ``phase_gain`` 3. From the frame
start at word 4,096 to the end (1,494 stretches from cycle 4,118), the
testbench takes for each stretch of 14 data words between two pilot fields
the angle of the sum of z * conj(s) over its 28 symbols, where z is the output
symbol and s the sent symbol rounded to the output format. The figure is the
RMS of these angles in degrees, and the run fails when it is above 4.8
degrees, whatever the comparison with the model gives. The testbench runs this
test to its end after mismatches, so that the figure is always printed, with
the mean angle beside it. Bit 3 of the window number in the expected file
marks the words that the measure takes.

At the reset ``phase_gain`` of 5 the loop averages over about 32 pilot
words, so the phase error stays correlated over many stretches and the run
holds few independent samples of it. With the generator's seed set to 27
(its own), 28, 29 and 30, the figure of the error lane alone then ranged from
4.17 to 5.28 degrees. The run therefore uses a gain of 3, which corrects by
1/8 of each pilot word's error.

The generator computes the figure twice on the same case. The model is
cycle-exact, so its own figure is what the RTL must give. The second comes
from a copy of the model whose pilot phase error is the error lane's alone,
doubled into the units of the sum of both lanes, which gives the corrections
of release 1.1 exactly. The generator fails unless the first is within the
limit and the second above it.

.. list-table::
   :header-rows: 1

   * - Pilot phase error
     - Degrees RMS
     - Margin to the limit
   * - both lanes (the model)
     - 4.26
     - 0.54 below (13%)
   * - error lane alone (release 1.1)
     - 5.85
     - 1.05 above (18%)

On a first draft of the change, which summed the two errors without halving
them, the seeds 28, 29 and 30 gave 4.04 to 4.20 degrees for both lanes and
5.30 to 5.88 for the error lane alone, so the limit lay between them for each
of those noise draws too. The run takes 28,027 cycles and under 0.2 s of
Verilator time, and its case files take 1.5 MB.

The measure was seen to fail on the RTL of release 1.1 (run ``pilot-old``,
the patched bench and cases with the RTL of release 1.1), with ``pilot phase:
1494 stretches of data words from cycle 4118, mean -1.57 deg, RMS 5.85 deg
(limit 4.80 deg) FAIL`` and ``BENCH FAIL pilot phase error 5.85 deg RMS above
4.80 deg`` besides its mismatches against the model. The generator failed
with the model of release 1.1 (``pilot phase error 5.85 degrees RMS above 4.80
degrees``) and with the limit raised to 6.0 degrees (``with the error lane
alone the pilot phase error of 5.85 degrees RMS is within 6.00 degrees``).

Checks of the testbench
-----------------------

Besides the comparison with the model, the testbench checks these rules of the
specification in every run:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - reset
     - After an edge with ``rst_n`` at 0, every output valid, ``sym_tag_o``, ``sym_data_o`` and
       ``fe_agc_level_o`` are 0.
   * - words in reset
     - A configuration word presented at an edge with ``rst_n`` at 0 leaves no status word at the ninth edge
       after it, and a sample word presented there gives no ``fe_agc_valid_o`` at the third edge after it. The
       run prints how many resets were one cycle long and how many sample and configuration words came in the
       first cycle after a reset.
   * - random start
     - With ``+start=random``, the outputs before the first edge must not all be 0, which shows that the
       simulator applied the random start.
   * - idle outputs
     - ``sym_tag_o`` and ``sym_data_o`` are 0 while ``sym_valid_o`` is 0, and ``fe_timing_error_o`` is 0
       while ``fe_timing_valid_o`` is 0.
   * - front-end feedback
     - ``fe_agc_valid_o`` is 1 at the third edge after the input register takes a sample word and at no other
       edge. ``fe_timing_valid_o`` follows the same rule for every sample word that has a sample word before
       it since reset.
   * - status words
     - A configuration word taken by the input register at one edge leaves its status word at the ninth edge
       after it, with ``sym_valid_o`` at 1, ``sym_tag_o`` at 3 and its address, and no status word leaves
       otherwise. The adaptation state is never 0, addresses 9 to 15 report 0 and a flag, and a delay of 0 or
       32 to 63 is flagged and never reported in force.
   * - order and count
     - Every sample word leaves once, in order and with its own tag, except the first word after each reset,
       whose symbols leave in an invalid slot because the filter span still holds older words (Jaluit-EQ
       interface, Symbol words). At the end of a run exactly three words remain in the tag line.
   * - error level
     - The mean squared error of the output symbols against the sent symbols, over each measured window,
       relative to the mean symbol energy, is printed as ``FIGURE <run>_error<window>_db`` and must not exceed
       the level below.
   * - throughput
     - In ``workload``, every cycle of the sustained stretch, from 16 cycles after its first word to its
       last, carries a symbol pair.

The checks of words in reset and of the random start were each seen to fail
once. A copy of the RTL whose input register takes ``fe_valid_i`` during
reset failed ``reset_short`` with ``AGC update from the sample word presented
in reset`` and ``status word of the configuration word presented in reset``.
``reset_random`` with ``+start=random`` but without Verilator's option failed
with ``random start asked, but every output starts at 0``. Each new condition
of the generator failed its run once on a changed copy: ``reset_short``
without three of its resets, ``reset_random`` with a model whose phase is not
reset, ``store_delays`` with the update stopped, ``frequency_pilot`` with
every write at one distance from the pilots, ``config_fields`` with only 24
words after each switch of ``update_enable``, which end before the load shows
at the outputs, and ``reset_mid`` with the packet after its second full-scale
reset leaving ``delay`` at 12. Copies of the RTL without the reset of the
chain history, of the window register or of the store's write data register
each failed ``reset_mid`` with mismatches of ``sym_data_o``, from cycle 1416,
1410 and 1409 (the reset is at cycle 1366). Each passed the run as it stood
before that stretch was added.

Note that a configuration load always comes with a valid error. The marked
slot that raises ``cfg_load_i`` is the sample word that ends the packet, not
the configuration word, whose own hold slot carries no error. Once five
sample words have been accepted since reset, ``err_valid_i`` is therefore 1
in every load cycle, and the slices must update or not by the loaded ``update_enable``
(``update_enable_now`` in the update unit). The closing rounds of
``config_fields`` check this with errors large enough to move every slice's
coefficients. A copy of the RTL with ``cfg_load_i`` of ``u_slice0`` stuck at 0
in that selection failed ``config_fields`` with a mismatch of ``sym_data_o``
from cycle 2520, ten cycles after the first load that switches the update
off. Before these rounds, three loads switched ``update_enable``. The one
that switches it on in ``config_fields`` comes with a ``coefficient_clear``,
which wins over the update. At the other two, an update taken with the
enable in force would change the outputs only through slices 1 and 2
(``config_fields``, an error of a few LSBs) or slice 3 (``impulse``, where the
load slot's window is zero in the other slices), and not through slice 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Level (dB)
     - Model (dB)
   * - ``acquire32``
     - last 512 words
     - -24
     - -29.0
   * - ``acquire64``
     - last 512 words
     - -27
     - -33.6
   * - ``workload``
     - last 1,024 words
     - -24
     - -28.1
   * - ``carrier_offset``
     - last 512 words at 3 MHz
     - -24
     - -27.9
   * -
     - last 512 words at 5 MHz
     - -24
     - -30.2
   * - ``clear_acquire``
     - last 400 words before the clear
     - -24
     - -28.2
   * -
     - last 400 words
     - -24
     - -26.7
   * - ``mode_change``
     - last 400 words of 32APSK
     - -24
     - -31.0
   * -
     - last 400 words of 64APSK
     - -22
     - -26.4
   * - ``bubbles_packets``
     - last 512 words
     - -24
     - -30.4

Acquisition runs start with a packet that sets ``step`` to 0, because the
reset step adapts too slowly for a run of a few thousand cycles. The error
shifts, the lock fields and the phase and frequency gains keep their reset
values.

Coverage of the review findings
-------------------------------

Every run is compared with the model cycle by cycle, so the window offsets of
each slice (O1), the tag alignment (O2) and the loop latency of 16 cycles with
the store delay of 12 (B3) are checked wherever adaptation runs. The order and
count check covers O2 and O3 in every run. The gate-level runs from random and
all-ones starts cover the reset of gated registers (L3) together with
``reset_mid``, ``reset_short`` and the random starts of ``reset_random``.

Project checks beside the testbench
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Seen to fail
   * - ``scripts/loop_count.py``
     - Counts the register stages from the slices' partial sums to their
       coefficient accumulators in the elaborated RTL (16, limit 16) and checks
       that each accumulator feeds itself through logic alone.
     - With ``--limit 15`` it exits with
       ``loop_count: FAIL, the error loop takes 16 cycles, more than 15``.
       With ``--limit 14`` on the earlier loop of 15 cycles it exited with
       ``loop_count: FAIL, the error loop takes 15 cycles, more than 14``.
   * - ``scripts/check_floorplan.tcl`` (``make check-slice``, ``make check-top``)
     - Holds the placed database and the flow settings to the floorplan and
       scan targets: outline, SRAM placement and orientation, keep-outs,
       utilization, pin sides and layers, routing layers, scanned flops and
       chains. The utilization window (0.45 to 0.70 in the slice, 0.45 to
       0.72 in the spine) bounds the placed database. With
       ``CHECK_STAGE=final`` the check reports a later database's
       utilization without judging it, because the tree, hold repair and the
       ECO passes add cells after placement and sign-off judges the routed
       layout.
     - On a copy of the placed slice of the first, stacked floorplan with one
       SRAM turned, ``clk`` moved to the north edge on Metal3 and one scan
       input cut, it reported six failures and exited with 1. It has not been
       tried on a bad copy of the present floorplan.
   * - ``scripts/port_buffers.tcl`` (``make ports-slice``, ``make ports-top``)
     - Every signal port but the clock meets a buffer of its own: an input
       only buffer inputs, an output a buffer that drives it alone. Delay
       cells from hold repair count as buffers, and antenna diodes are left
       aside. It reads the tree stage's database unless ``PORTS_STAGE``
       names another.
     - On the routed slice of ``slice-incremental``, which predates the slice
       port buffers, it listed 96 ports and exited with 1.
   * - ``scripts/scan_enable_timing.tcl``
     - OpenSTA on a level's routed netlist and extracted wires in shift mode,
       the top with its four slices flat, one corner a session. Every scan
       enable pin of the scan flops and clock gates must be timed from
       ``scan_en`` and meet setup at slow and hold at fast.
     - With a shift SDC that holds ``scan_en`` at 1 by case analysis it
       reported 0 of 872 slice pins timed and ``scan_en: FAIL``.
   * - ``scripts/cell_growth.tcl`` (``make growth-slice``, ``make growth-top``)
     - Instances and area of each checkpoint by class, against the core less
       the macros (the spine at the top). Every instance must fall in a class.
     - A placed slice with one added buffer named ``spare_buffer_1`` gave one
       unclassified instance and exit status 1.
   * - ``flow/abstract_antenna.py`` (``make abstract-slice``)
     - Writes the gate, diffusion and partial metal areas of each slice pin
       into the abstract and stops unless every signal port has a pin there.
     - Run with the top's database against the slice abstract it stopped with
       ``has no pin for 166 ports``.

The scan shift simulation (``make scan-sim-slice``, tests/scan_shift_tb.sv)
shifts a different pseudo-random stream into each of the slice's four chains
of the placed netlist for 600 cycles at 25 MHz (Icarus, the kit's cell
models), finds each chain's length as the delay at which its output repeats
its input, and fails unless every chain repeats and the lengths add up to the
number of scan flops in the netlist. On the placed slice of run
``slice-hier-480`` all four chains flush with 217 flops each, 868 of 868.

It was seen to fail on a bad netlist. Written straight from the database,
the netlist carried an unescaped internal net named like the port bit
``chain_sample_o[36]``, left behind by port buffering, which aliased the port
and gave it two drivers. Chains 0 and 1, which pass through those flops, then
stayed unknown (x) for the whole run. scripts/scan_netlist.tcl now renames
such nets before writing the netlist.

The placed netlist has no clock tree yet. The chains of the final slice, with
its tree and the delay buffers ahead of its clock gates, are flushed only
inside the top by ``make scan-sim-top``.

The netlist checks of the final layouts run with ``make signoff`` and can
be run one by one:

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Seen to fail
   * - ``make netsim-cells``
     - The delayed scan flop of the netlist simulations
       (tests/netsim_cells.v) against the kit's ``sg13g2_sdfrbpq_1`` over
       200,000 steps of random four-state inputs, Q compared 1 ns after each
       step. Q must match in every step, and the kit's Q must be unknown in
       some of them. The three targets below run it first.
     - A behavioral flop in its place (an ``always`` block with asynchronous
       reset) differed in 54,458 steps.
   * - ``make scan-sim-top``
     - The same shift through all twenty chains of the assembled netlists
       (the top's and four copies of the slice's), 830 cycles, without the
       cells' specify blocks and with the delayed scan flop.
     - With the scan input of one flop of top chain 1 cut in a copy of the
       netlist it reported ``chain 1 does not repeat its input``. With the
       delayed flop, the scan input of one flop of slice chain 2 tied to 0
       stopped chains 6, 10, 14 and 18 from repeating.
   * - ``make xsim-slice``, ``make xsim-top``
     - Four-state Icarus runs of the final netlists from unknown flops, with
       the delayed scan flop:
       reset for the specified minimum of one cycle, then 128 cycles with
       defined inputs (for the top, bubbles and then sample words and a
       configuration packet). Every control output (``sym_valid_o``,
       ``sym_tag_o``, ``fe_agc_valid_o``, ``fe_timing_valid_o`` and the
       outputs that the Reset section defines) must be 0 or 1 in every
       cycle after reset; ``scan_out`` from cycle 64 (top) or 16 (slice),
       because chains end on data registers that reset leaves alone. Since
       release 1.3 both runs also check ``B_MEN`` of every SRAM from the
       reset edge on, and the slice's run leaves ``chain_lane_i`` unknown
       during reset, as the slice ahead gives it.
     - On the slice netlist of run dev14, whose chain lane register had no
       reset, ``xsim-slice`` failed with ``chain_lane_o`` unknown in cycle 0
       and ``B_MEN`` unknown from cycle 13. With ``rst_n`` of ``u_slice2`` cut, ``sym_data_o`` went unknown from
       cycle 22, and again with the delayed flop (169 unknown outputs). A
       sweep of cut reset pins was caught in 19 of 20 top pins and 21 of 23
       slice pins by ``xsim-top``, but in only 3 of 23 by ``xsim-slice``,
       whose stimulus does not reach the store.
   * - ``make flat-timing``
     - OpenSTA on both levels' netlists and parasitics as sign-off extracted
       them (each slice's read under its instance path), one session per
       mode and corner (mission and shift, slow and fast). It reports flat
       slack and, for every slice port bus of every instance, the delay
       outside the slice against the slice's own budget, counted from the
       mean clock arrival at that instance's registers. It also gives the
       clock arrival at the registers of each level.
     - A tightened hold budget on ``scan_in``, a missing or truncated SPEF,
       an SPEF of another design and an unreadable SDC line each ended the
       session with ``flat: FAIL``.
   * - ``make targets``
     - The verdict of each level's sign-off report (``PASS`` with no check
       left out), the floorplan check on each level's placed and final
       database by its closing line, the utilization judged on the placed
       database with the final figure beside it, the loop count,
       the final verdict of flat timing and its clock figures, the static IR
       drop of both passed ``ir`` checks added up, the flushed count of both
       scan shift runs and the verdict of both four-state runs, each against
       its target. It also checks that both bits of each slice's
       ``slice_index`` come from tie cells in the final top netlist and spell
       its own number, the proof of the slice's multicycle exception
       (doc/constraints.rst), and runs the spare report
       (``scripts/spare_report.tcl``) on both final databases: every cluster
       holds the full mix with the planned masters, every spare input is on a
       tie cell of its own cluster with at most eight loads, every output is
       open, every spare is ``FIRM`` inside the core, and no register lies
       more than 150 um from the centre of a full cluster. It reads the
       strict antenna summary as well. Every check runs whatever the others
       give, and the target fails if any fails.
     - ``make targets-test`` below. On a copy of run base14's top netlist
       with one tie cell of ``u_slice2`` replaced by a buffer it reported
       ``u_slice2 not tied``, and with ``u_slice3`` on the same tie both as
       not tied. On release 1.3's databases, which have no spares, the spare
       rows failed as not measured, and the strict antenna row failed on the
       top's 32 markers.
   * - ``make targets-test``
     - ``scripts/targets.py`` on a good set of inputs (tests/cases/targets)
       and on 16 bad copies with one fault each, and ``make signoff-status``
       on five sets of kept exit statuses (``tests/targets_bad.py``). Each
       bad copy must fail with exactly the rows that its fault touches
       missed.
     - The bad copies are a sign-off report with ``SIGNOFF FAIL``, one with
       ``PARTIAL`` and two checks left out, a missing report, a failed
       ``ir`` check, a failed and a cut-off flat timing result, failed and
       cut-off floorplan checks and a missing one of a placed database, a failed, a short and a missing scan shift
       log, a failed and a missing four-state log, and both sign-off reports
       failed with flat timing failed at both mission corners (setup -0.412
       ns, seven ports over budget, status 1) and both floorplan checks
       failed.
   * - ``make signoff``
     - Both levels to GDS, ``signoff run`` on each, then ``make
       flat-timing``, both scan shift and both four-state runs, ``make
       antenna-strict`` and ``make targets``. Each step's exit status is kept in
       ``build/status``, every step runs after a failed one, and
       ``make signoff-status`` then lists each step and fails on a nonzero
       or missing status.
     - ``make targets-test`` gives ``make signoff-status`` a failed, a
       missing and an empty status and four failed steps at once, and each
       fails with the steps named.
   * - ``make spare-report-test``
     - The spare report on three bad copies of a database with spares
       (``tests/spare_report_bad.tcl``) and on the good one.
     - On run dev15b's placed slice the report failed a copy with cluster 06
       deleted (numbering, and the farthest register at 225 um), a copy with
       one ``a21oi_1`` swapped to ``a21oi_2`` (cluster mix) and a copy with a
       spare output joined to a register's scan input (outputs open), and
       passed the good database.
   * - ``make antenna-strict``
     - The kit's antenna deck, made strict as the sign-off command's notes
       describe (closing, section ihp-sg13g2), on both levels' final GDS,
       and its own summary (``scripts/antenna_strict.py``) of every rule's
       markers and worst ratio beside the kit's limit. A ratio up to 220
       against the limit of 200 may stand, per the same notes.
     - ``make antenna-strict-test`` gives the summary a report with a marker
       at 231.4, an empty, a cut-off and a missing report, a run that timed
       out and the kit's unedited deck, and each fails. A report whose only
       marker is at 208.5 passes. On release 1.3's top GDS the summary failed
       on ``err_lane_i`` of ``u_slice2`` at 330.45 (doc/floorplan.rst, Top).

These three targets write a copy of each netlist to ``NETSIM_DIR`` in which
every ``sg13g2_sdfrbpq_1`` and ``sg13g2_sdfrbpq_2`` is renamed to the
delayed flop, and they stop unless every scan flop was renamed. A slice
netlist with one flop line indented by one more space stopped with ``823 of
824 scan flops renamed, 1 kit flop names left``.

The delay is needed because the cells have no delay without their specify
blocks. A flop whose clock passes more buffers than that of the flop ahead of
it in a chain then takes the new value of that flop in the same time step.
With the kit's flop, 13 links of every final slice did so, 8 in chain 2 and
5 in chain 3, and the top's run flushed 6,050 of 6,102 flops. Every such link
ends on an update product register behind ``u_update/u_product_gate``, 12
buffers and gates from ``clk`` against 6 to 8 at the flop ahead, because the
gate sits behind five ``clkgate_delay_*`` buffers. The first is the link from
``u_update/accumulator_imag[1][3]`` to ``u_update/product_imag[1][17]`` at
position 46 of chain 2. In static timing at the fast corner all 13 meet
hold by 0.17 to 0.37 ns, so this was a fault of the simulation and not of the
design. With the delayed flop the top's run flushes 6,102 of 6,102 and the
final slice alone flushes all four chains with 206 flops each.

Known weaknesses of these checks: with the delayed flop a hold fault cannot
show in these simulations, so hold rests on static timing alone. The slice's
four-state run reaches little of the store and the update. It checks
``scan_out`` from cycle 16, which holds only while every chain ends on a
register that the idle inputs define by then. Since the second pass, chain 2
ends on an update product register fed by SRAM words that the run never
writes. In the release build chain 1 ended on ``store_window[20]``, the
store's read register, and the run failed with ``scan_out[1]`` unknown in
cycle 16 only. The SRAM word at address 2 was written at the end of cycle 2,
when bit 20 of the store's write data still came from chain history that
reset left alone, and was read into ``store_window[20]`` by cycle 16. An RTL
simulation of the slice with the same testbench held the same unknown, and
the delayed flop changed nothing, so it was no race. Commit bfd605c resets
the history, window and write data registers, and the run passes since (runs
rel6, rel8, rel10 and rel11). The flat timing reads the slice's parasitics as extracted
alone, so coupling between the top's wires and the slice's at the slice edge
is not counted.

Pilot phase figure
------------------

``tests/phase_figure.py`` of the patched sources measures how closely one pilot field estimates the
carrier phase, with the model's own detector arithmetic and without the loop
or the equalizer. For each field it draws a true phase error uniformly within
5 degrees either way and forms the four pilot symbols of the field's two
words: the pilot point turned by that error, plus complex Gaussian noise of
variance Es / (2 * 10^(SNR / 10)) in each part, where Es is the mean symbol
energy of a stream with two pilot words after every 14 data words, as in the
cases. Each symbol is rounded to the filter output y, so the equalization is
perfect. The error lane is lane 0 in the first word and lane 1 in the second,
as the lane bit alternates.

The error lane's error is the model's vectoring of y at lane phase 0, and the
other lane's the model's short vectoring of z, which the model's rotator forms
from y at table index 0. The estimate of one lane (release 1.1) is the mean of
the two words' e_error, and the estimate of both lanes the mean of the two
words' epsilon, both in units of 2 pi / 1024. The figure
is the RMS over all fields of the estimate less the true error. Its 95%
interval comes from the standard error of the mean square, and the mean error
is printed beside it.

Run it after ``make eco-source`` (about 6 s)::

    python3 build/jaluit_eq_eco/src/tests/phase_figure.py

At 20 dB, with 100,000 fields for each modulation and seed 1:

.. list-table::
   :header-rows: 1

   * - Modulation
     - One lane, degrees RMS
     - Both lanes, degrees RMS
     - Ratio
   * - 32APSK
     - 11.70 (11.65 to 11.76)
     - 8.28 (8.24 to 8.32)
     - 0.707
   * - 64APSK
     - 15.70 (15.62 to 15.79)
     - 11.04 (10.99 to 11.10)
     - 0.703

Both ratios lie at 1/sqrt(2) within their intervals, so the short vectoring of
the other lane loses nothing that the noise shows. The mean errors are 0.15
and 0.16 degrees (32APSK) and 0.20 and 0.24 degrees (64APSK). Seed 2 gives
the same figures within 0.03 degrees. The figure leaves out the equalizer's
noise and intersymbol interference and the averaging of the loop over many
fields, so it is not the phase error of a link run.

Known weaknesses
----------------

- Sign-off's bench check runs only the twelve runs of design.json, so a
  failure of ``reset_short``, ``reset_random``, ``store_delays`` or
  ``frequency_pilot`` shows only in its coverage and mutants checks or when
  you run the five yourself.
- The random start is Verilator's. The testbench sees only that the outputs
  did not start at 0, not that every register did.
- The check of words in reset looks for their status word and AGC update at
  the fixed latencies of 9 and 3 cycles. A word taken during reset that
  leaves neither shows only as a mismatch against the model.
- The pilot sits on the inner ring, 12.3 dB (32APSK) and 14.5 dB (64APSK)
  below the mean energy of the data symbols. Even with the errors of both
  lanes, one pilot field at 20 dB estimates the phase only to 8.3 degrees RMS
  (32APSK) and 11.0 degrees (64APSK) (Pilot phase figure), so the loop must
  average over many fields. This limits 64APSK at low SNR.
- With a ``delay`` above 12, the first errors after a reset read store words
  written in the first cycles after it, whose windows reach into the history.
  Since commit bfd605c the history and store write data registers reset (the
  window register too, until release 1.3 selects the window from the
  history), so these windows hold zeros and such a run is predictable from a
  random start. ``reset_mid`` loads ``delay`` 31 right after a reset.
- In the top's draw of sign-off's mutants check, one mutant survives: bit 7
  of the good-point margin stuck at 0 (``rtl/eq_error.sv`` line 143). The
  comparison with zero reads only the sign bit, so it cannot change an
  output. The draw catches 29 of 30 mutants over all modules and 20 of 20 in
  control logic.
- In the slice's draw, the reset of ``product_valid`` and ``product_clear``
  held inactive (``rtl/slice_update.sv`` line 141) survives and cannot change
  an output. The product and shift registers are reset in the same cycle
  through their gated clocks, so the extra update that a stale
  ``product_valid`` causes after a one-cycle reset subtracts zero, and a
  stale clear resets accumulators that already hold their reset values. The
  draw catches 29 of 30 mutants over all modules and 20 of 20 in control
  logic. ``config_fields`` is on the slice's run list too, so a fault of the
  update enable's selection in the slice's own draw meets the same rounds.
