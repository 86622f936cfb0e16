Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
and again later from its written cases. Each finding below gives the failing
case, its severity, the fix in the design, and the bench run or flow run that
covers it. Bench runs are named by their ``+test=`` argument (doc/verification.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Window offsets pointed back in time, so slices 2 and 3 lacked samples at three taps per slice. Two registers per hop and the chain's lane bit taken as the pair's lane made it worse.
     - serious
     - One register per hop. Slice s takes its window at offsets s-6 to s-2 of its own history, and derives the error lane from the chain's lane bit and ``slice_index``.
     - ``impulse``, and every run against the model
   * - O2
     - With the reset spike at tap 6 the output carried a symbol a word and a half away from its tag.
     - serious
     - The spike sits on tap 8, two whole words from tap 0, and the tag line delays tags by three words.
     - ``acquire32``, ``mode_change`` (tags on the output against the model)
   * - O3
     - Zero words for gaps in the chain invalidated four output words, dropping six real symbols for each gap.
     - serious
     - A gap never enters the chain. A registered hold freezes every chain and history register and the tag line, so a packet of P words costs P output slots.
     - ``bubbles_packets``
   * - O4
     - The derotator used a phase seven words newer than the rotator's, and one phase served both lanes.
     - serious
     - Lane 1 is turned by theta + omega, and the cosine and sine of the error lane travel with the slot to the derotator.
     - ``carrier_offset``
   * - O5
     - A delay other than the loop's pairs each error with another slot's window without a flag.
     - minor
     - The specification names 12 as the only matching delay. Illegal values (0, 32 to 63) are ignored and flagged, and the status word reports the delay in force.
     - ``config_fields`` (delays 0, 13 and 32 to 63)
   * - O6
     - Configuration loaded at parse time reached the decision stages before its slot.
     - moderate
     - Pending fields are loaded by each unit when the packet's marker reaches it. The marker rides on the next sample word (see R2-2).
     - ``mode_change``
   * - L1
     - A zero word in the filter span corrupted four outputs while only one was marked.
     - serious
     - Replaced by the hold of O3, so gaps never enter the filter span.
     - ``bubbles_packets``
   * - L2
     - An all-zero filter gives the blind errors no gradient, so the equalizer never acquires.
     - serious
     - Reset and a coefficient clear load 1.0 into the real part of tap 8.
     - ``acquire32``, ``acquire64``, ``config_fields`` (clear in mid-traffic)
   * - L3
     - A synchronous reset did not reach registers behind a closed clock gate.
     - serious
     - Every gate's enable is its functional enable OR reset.
     - ``reset_mid``, gate-level runs from random and all-ones starts
   * - L4
     - At four taps per slice the stored word needed 66 bits.
     - serious
     - The word holds samples only. The error lane travels with the slot and validity with the error.
     - synthesis at the chosen ``TAPS`` (runs/)
   * - L5
     - A delay of 0 reads the address being written in the same cycle.
     - serious
     - ``delay`` 0 is illegal, ignored and flagged.
     - ``config_fields``
   * - B1
     - The first floorplan could not be about 2:1 at this kit's area per cell.
     - serious
     - Both SRAMs are stacked at the middle of the slice's north edge, and the slice width is set at freeze from the measured area per cell.
     - trial synthesis and placement (runs/)
   * - B2
     - Same fault as L4.
     - serious
     - As L4.
     - As L4.
   * - B3
     - The SRAM read leaves about 1.1 ns at the slow corner, and SRAM inputs need up to 1 ns of hold.
     - serious
     - Read data is registered at the SRAM pins (stage 13), the read is issued at stage 12, and hold on SRAM inputs is repaired at both corners.
     - every run against the model (loop latency), placed and routed timing (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - After an odd number of hold cycles a slicer alternating every cycle took the other lane than the one whose window was stored.
     - serious
     - The lane bit toggles with every sample word and travels with the word on the chain and the tag line. The store address advances in every cycle and the lane is no longer an address bit.
     - ``bubbles_packets`` (odd and even packets with decision-directed adaptation)
   * - R2-2
     - A packet's new values applied to symbols of words received before it, because the hold slot sits three words behind the input.
     - serious
     - The marker rides on the first sample word after the packet and each unit loads when that word reaches it. The status word leaves in the hold slot, ahead of the words received before the packet.
     - ``mode_change``
   * - R2-3
     - A second packet overwrote pending fields before every unit had loaded the first.
     - serious
     - A configuration word that arrives while a packet is in flight is rejected and flagged ``busy``.
     - ``busy_packets``
   * - R2-4
     - A packet sent first after reset might never return its status, while outputs are masked until the filter span fills.
     - moderate
     - The mask after reset applies to symbol slots only. Status words always leave with ``sym_valid_o`` at 1.
     - ``reset_mid``

Changes after the trial netlist
-------------------------------

These changes of the plan came from trial runs and were reviewed against the
same cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With the SRAMs stacked, the upper SRAM's pins face a channel that opens only east and west, and Metal3 is the only long horizontal layer of a slice. Global routing of the trial slice overflowed 11,107 times, mostly over the SRAMs.
     - serious
     - Both SRAMs sit side by side along the north edge with their pins facing the logic. The die becomes about 2.4:1 instead of 2:1, which stays open until the outline is fixed at freeze.
     - runs ``slice-stacked-1360`` and ``slice-sbs-480`` (runs/)
   * - T2
     - One vectoring iteration takes about 2 ns at the slow corner, so four iterations a stage (stages 5 to 7 of the first table) missed by 1.8 ns, and the decided point (table, multiply and subtract in stage 9) by 1.2 ns.
     - serious
     - The angle and magnitude are taken from the filter output y and the rotator's phase is subtracted from the angle, so vectoring runs in stages 3 to 6 with at most three iterations a stage. The decided point is split over stages 8 to 10. The loop stayed at 15 cycles (16 since the update gained its shift stage).
     - every bench run against the model, ``scripts/loop_count.py``
   * - T3
     - The window multiplexer, selected by ``slice_index``, sat in front of the filter multipliers and made the slice's worst path (-2.6 ns at global route).
     - moderate
     - The selected window is registered together with the history, on the same gated clock, so the port behaviour is unchanged.
     - every bench run, run ``slice-window-470``
   * - T4
     - The timing error detector paired the on-time difference with sample x'1 instead of the midpoint x'3, so it carried no timing information.
     - serious
     - The specification and RTL use x'3.
     - ``agc_timing`` and every run against the model

Review of the two-tap slice and its stacked floorplan
-----------------------------------------------------

A reviewer who had no part in the change read the requirements, the
specification and the floorplan with the slice at two taps and its SRAMs
stacked at the chain-input end, and worked its cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The spine height of the side-by-side outline (264.6 um for a 3030 um die) would put the top's cells at 69.7% of a 2510 um spine.
     - serious
     - The spine height is derived by the top's floorplan stage from 58% of its own cells over the new die width, and the freeze tables give the new outline.
     - run ``top-third``, ``make targets``
   * - F2
     - Over the core less the SRAMs the slice is at 54%, but the channel holds few cells, so the logic east of and below the pair is at 69 to 80%.
     - serious
     - None in the outline: the specification defines utilization over the core less the SRAMs, and the channel is core. The risk was routability. With the lower SRAM against the core's south edge the channel is 188 um and holds logic too, and the slice routes globally with 3 to 6 overflows against 2,901, and in detail with no rule violation.
     - runs ``slice-stack-west``, ``slice-flush`` and ``slice-fourth``
   * - F3
     - The outline was stated three ways (stacked slice, side-by-side top table, three-tap freeze table).
     - serious
     - One outline, derived from the two-tap netlist at the new freeze, in the specification and the floorplan; the stale tables are replaced.
     - doc/spec.rst and doc/floorplan.rst
   * - F4
     - A ``cfg_delay`` of 0 would read the address being written in the same cycle, which the SRAM does not resolve.
     - moderate
     - Already specified: 0 is outside the legal range 1 to 31, is ignored and flagged in the status word (doc/interface.rst).
     - ``config_fields``, ``store_delays``
   * - F5
     - In MX the lower SRAM's supply pins move, so Metal5 straps placed from the slice origin could miss them.
     - moderate
     - The straps are a macro grid of each SRAM instance, placed from the instance's own box, and both supply nets are connected by pin name.
     - sign-off's grid and IR checks of the slice
   * - F6
     - The read data registers beside pins spread over 703 um leave up to 700 um of wire in stage 14, which already missed.
     - moderate
     - The gated branch of the product registers, whose outputs have about 2.5 ns of slack in stage 15, gets five delay buffers ahead of its clock gate at the tree stage, before repair (``flow/clock_gates.tcl``; at global route the step had stopped the flow with EST-0104). The product registers are no longer among the worst paths at the tree stage. The read data registers' long wires stayed on the worst routed paths until the timing ECO stage closed them: the slice met setup from run rel7 on (+0.083 ns at sign-off), and the pending row of its slack was removed then.
     - run ``slice-fourth`` (runs/), sign-off ``slack`` of the slice from run rel7 on
   * - F7
     - The partial-sum pins of facing slices are about 700 um apart along the spine, not at the same x.
     - minor
     - None in the floorplan. The pair adder's inputs are budgeted with that wire, and flat timing checks every partial-sum port.
     - ``make flat-timing``
   * - F8
     - Several widths and heights are not whole sites or rows.
     - minor
     - None: the core inside the margins is cut into whole rows and sites by the floorplan stage, and the die edge need not be on the site grid.
     - ``make check-slice``
   * - F9
     - The clock check added one mean slice latency to each slice pin, where the slice's registers spread over 0.2 ns.
     - minor
     - The top's tree stage now measures each slice's registers (pin arrival plus the slice's mean latency) against the spine's mean and puts delay buffers ahead of each slice's clock pin: -0.43 to -0.38 ns before, -0.04 to +0.01 ns after. The ECO stage measures again on extracted wires. The spread inside a slice is not modelled by the mean; flat timing reports every register pair across the boundary.
     - run ``top-fourth``, ``make flat-timing``
   * - F10
     - The specification still spoke of a spare loop cycle, which the shift stage now uses.
     - minor
     - Removed.
     - doc/spec.rst
   * - F11
     - The channel was sized for the 148 nets at the SRAM pins, where about 110 cross its mouth once the lane multiplexers sit in the channel.
     - minor
     - The channel is now what the two SRAMs against both core edges leave, 188 um, and it holds logic beside the store registers; the rows that a channel sized to the nets had left under the lower SRAM caused two thirds of the overflow.
     - runs ``slice-stack-west`` and ``slice-flush``

Review of release 1.2
---------------------

A reviewer who had no part in the change read the requirements, the
specification with the pilot phase error of both lanes (in its first form,
which summed the two errors into an 11-bit epsilon), the floorplan and the
ECO plan (doc/eco.rst), and worked the cases of the change through them.
The run ``rel12`` holds the ECO of release 1.2 on the released top and its
fallback, each with its sign-off (runs/README.rst, Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A new register that joins the clock leaf of its nearest register can take a full leaf of eight loads past the kit's fanout limit of 8, and slow the released registers on it.
     - serious
     - The new registers take new leaf buffers of the tree's own cell in groups of up to eight, each on a net of their peers' tree with at most six loads (``flow/eco_function.tcl``). In run rel12 ten leaf buffers carried the 77 new flops, and sign-off's fanout misses were on data nets only.
     - sign-off ``electrical`` (fanout) and ``clocks`` of run ``rel12``
   * - R2
     - The new netlist comes from synthesis without repair buffers, so new nets (the lane select drives 20 loads) and released nets that gain loads can break the fanout, slew and capacitance limits, and the timing ECO sizes only new cells.
     - serious
     - The functional stage runs ``repair_design`` on the changed nets, with every net that the patch left alone held, and gives back the size of any released cell that the repair changed. In run ``rel12`` it left three fanout misses on released drivers whose nets the patch reads, which the stage may neither size nor repair (signoff/pending).
     - sign-off ``electrical`` of run ``rel12``
   * - R3
     - The plan had no timing estimate and no rule for a negative slack after the timing ECO.
     - moderate
     - A first trial of the ECO, with the summed epsilon, changed the phase unit's adders as well and missed setup by 12.3 ns on new cells legalized up to 232 um from their nets. The specification now takes the rounded mean, so that the phase unit does not change, and the patch shrank from 1,356 to 781 new logic cells. After the repairs of the function stage, the rebalanced pilot vectoring and new clock leaves, the ECO still missed by 1.868 ns in run rel12, which stands in signoff/pending; the fallback of doc/eco.rst, the same RTL placed again in the released outline, met setup.
     - sign-off ``slack`` of runs rel12 (ECO and fallback)
   * - R4
     - Matching by random patterns is no proof, and a difference on a small part of the input space can pass 16,384 patterns.
     - moderate
     - The diff compares the released synthesized netlist (``build/jaluit_eq/1_synth.v``) with the new one, and a match by simulation counts only between nets that read the same leaves. Sign-off's ``equiv`` proves the final netlist against the new synthesis. The diff of the released sources against themselves gives an empty patch. ``tests/eco_diff_seed.py`` (in ``make ci``) seeds a change that is true on one pattern in a million, through an endpoint and through an inner net; the diff of run rel12 took one of them for no change, and the diff with its support rule (run ecofix) finds both.
     - sign-off ``equiv`` of runs ``rel12`` (miss) and ``ecofix`` (pass), ``tests/eco_diff_seed.py``
   * - R5
     - A changed clock-gate enable would not be found.
     - minor
     - None needed: every input pin of a state element, clock gates included, is an endpoint of the diff.
     - ``flow/eco_diff.py``
   * - R6
     - A pilot correction that arrives around a configuration load takes the gains in force at the edge that applies it, which the specification does not say.
     - moderate
     - Unchanged from release 1.1, where the phase unit applies each correction with the gains registered at that edge. Documented here, not yet in doc/spec.rst.
     - ``frequency_pilot`` (release 1.1 and 1.2 benches)
   * - R7
     - After a frequency write, up to six corrections of slots rotated with the old omega are added to the written value.
     - moderate
     - Unchanged from release 1.1 and not changed here: only the correction at the load edge itself is dropped.
     - ``frequency_pilot``
   * - R8
     - The rotator clamps each part of z, which moves the other lane's angle by up to 6 degrees, where the specification said a saturated symbol keeps its angle.
     - minor
     - The specification gives the bound.
     - doc/spec.rst
   * - R9
     - z = 0 gives e_other = 273, so a pilot field of zeros turns theta and omega, and near half a turn the two lane errors have opposite signs.
     - minor
     - Documented in the specification.
     - doc/spec.rst
   * - R10
     - The width of the correction sum was not stated for large gains.
     - minor
     - With the rounded mean, epsilon lies within -393 to 392 and the corrections are release 1.1's, whose gains are at most 15.
     - doc/spec.rst
   * - R11
     - The claim of an unchanged loop gain needs both formulas.
     - minor
     - With the rounded mean the phase unit is release 1.1's, and the one-lane figure of the generator takes the error lane's error doubled with the other lane's at 0, whose rounded mean is exactly release 1.1's epsilon.
     - ``pilot_phase`` generator check
   * - R12
     - The reset of the new registers was not stated.
     - minor
     - The specification states that they hold data only and count only for slots whose stage 7 valid and pilot bits, which reset, are set.
     - ``reset_mid``, ``reset_random``, ``make xsim-top``
   * - R13
     - The frozen check's exceptions and the slice clock balance during the ECO were not stated.
     - minor
     - The exceptions are the removed cells, written into signoff/jaluit_eq_eco.toml by ``eco/frozen_except.py``. The timing ECO leaves the slice clock balance as released, and flat timing measures it.
     - sign-off ``frozen``, ``make flat-timing``
   * - R14
     - New flops may pile onto one chain, the new hop needs a hold check in shift mode, and the removal step handed over any load of a removed register.
     - minor
     - The removal step now hands over only scan inputs and buffers of the chain and stops on any other load. Shift-mode hold is in sign-off's shift mode and the timing ECO's hold repair. The fallback stitches its chains anew by placement, and its chain lengths are in doc/integration.rst.
     - sign-off ``slack`` (shift mode), ``make scan-sim-top``
   * - R15
     - A word with a pilot in one lane only would feed a data symbol into epsilon.
     - minor
     - None: the tag belongs to the whole sample word (doc/interface.rst), so a pilot word holds two pilot symbols.
     - doc/interface.rst

Review of release 1.3
---------------------

A reviewer who had no part in the power recovery read the requirements, the
specification with the taken savings, the floorplan and the plan of
doc/power.rst, and worked through them a hold in mid-traffic, a ``delay``
write in mid-traffic, the first error after the fill counter at delays 12
and 31, a reset during a store read, scan shift and capture with the new
enables, the four-state reset run, the timing of the new enables, a status
word beside other packets and bubbles, and a radii change while squares are
staged. All of them keep every output unchanged, but for the findings below.
The reviewer could not decide from the documents the timing of ``B_MEN`` at
the SRAM pins and of the new gate enables, which sign-off's ``slack`` checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan's own figures miss both goals: 46.87 - 3.58 - 2.7 = 40.59 mW a slice and 212.09 mW in all, and the lane line's own 13 registers, which toggle with the lane in every cycle, add about 0.26 mW.
     - serious
     - The lane line holds the lane XOR a phase that toggles in every cycle, so that its registers change only at holds, and the clock tree's root is a ``buf_8`` too. A trial slice (run dev14) then showed that sign-off undercounts reads when ``B_MEN`` and ``B_REN`` share a net (power analysis takes them as independent and charged a quarter of the reads), so ``B_REN`` is held high and ``B_MEN`` alone gates the read. The measured figures and the goals' status are in runs/README.rst (Release 1.3).
     - sign-off ``goals`` (``power_mw``) of both levels
   * - P2
     - After a one-cycle reset from unknown registers, the chain's lane register of each slice, which had no reset, carries an unknown lane into the lane line, and both ``B_MEN`` pins are unknown for up to five reads from the 14th cycle after reset.
     - moderate
     - Each slice's chain lane register resets to 0 (doc/spec.rst, Reset). The four-state runs check ``B_MEN`` of every SRAM from the reset edge on, and the slice's run leaves ``chain_lane_i`` unknown during reset. On the netlist of run dev14, built before the fix, ``make xsim-slice`` fails with ``chain_lane_o`` unknown in cycle 0 and ``B_MEN`` unknown from cycle 13.
     - ``make xsim-slice``, ``make xsim-top``
   * - P3
     - The Clock gating section gave the status registers' enable once as the stage's own flag, which would load the status of the slot before, and did not give the new gates' test enable, without which the chains would not shift.
     - minor
     - One rule stands: the flag or tag that the same edge registers beside the status. ``scan_en`` is the test enable of every gate.
     - ``bubbles_packets``, ``config_fields`` (status words against the model), ``make scan-sim-top``
   * - P4
     - Figures in doc/power.rst disagreed: the SRAM energies rounded, the buffer energies from the Liberty above the measured average, and the counts of ungated registers.
     - minor
     - The energies are given to four places, the measured average beside the Liberty figure, and the register counts from the same report.
     - doc/power.rst

Review of release 1.4
---------------------

A reviewer who had no part in the spare-cell plan read the requirements, the
specification, the floorplan and the plan of doc/eco.rst (Spare cells,
Metal-only ECO), and worked through it a register stage added to a slice's
coefficient update, an inverted ``fe_*`` output bit, a changed constant in
the tag line's status, a spare flop brought into scan shift, setup and hold
on a long new spare wire, the power goals with the spares in, an antenna on
a new long wire, and ``frozen`` with fill around a used spare. Hold on a
short scan link (+0.10 ns before skew at fast), hold on a long spare wire
(the data leg delays data more than the clock leg), the leakage of the
spares (about 4 nW a cluster at typical), the antenna case (the new wire
joins its driver's diffusion on the same layers) and ``frozen`` (fill, pins,
pin order and outline stay) showed no fault. The plan was then fixed as
below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The wire cost of a spare leg took the rising-edge drive of ``nand2_1`` (4.4 kohm). The slow tables give 0.31 to 0.45 ns for a 212 um leg behind the size-1 spares at the worse edge, not 0.18 ns, so a fix at full reach costs about 1.0 ns and the plan's 0.5 ns rule let failing fixes through.
     - serious
     - The plan takes the leg delays from the Liberty tables at the worse edge, asks about 1.0 ns of slack for a fix at full reach (0.7 ns with a ``buf_4`` on the out leg), and each cluster holds two ``buf_4``. A path with less slack takes a nearer cluster.
     - plan arithmetic (doc/eco.rst, Distance and count); the spare report in ``make targets`` checks the 150 um reach on the final layouts
   * - S2
     - An inverter between a west-edge port register and its pin, with legs of 212 um, adds 0.54 to 0.67 ns to a path that has 2.35 ns inside the block.
     - moderate
     - A changed polarity on a path to an output port goes on the data side of the port register, and the path is held to its port budget.
     - procedure step 2 (doc/eco.rst); sign-off ``ports`` on the ECO
   * - S3
     - A diff against a fresh synthesis lists unchanged logic as new: release 1.2's diff listed 845 gates for a unit of about 480, more than the spares near a one-bit fix.
     - moderate
     - The ECO netlist is an edit of the released netlist, proved against the new RTL with ``equiv``. The diff is a cross-check.
     - procedure step 1 (doc/eco.rst)
   * - S4
     - A used spare flop keeps its ``spare_`` name, and the scripts that leave spares out would then miss it in the scan count, the floorplan check and the clock arrivals.
     - moderate
     - The ECO writes a list of the spares it used, which every such script reads.
     - procedure (doc/eco.rst, Connection); not yet tested, since no ECO uses a spare in this release
   * - S5
     - The fanout limit of eight was applied to the clock leaf only. A used flop's ``SCE`` on a full ``scan_en`` branch, or a gated register on an ungated leaf, breaks the limit or the enable.
     - minor
     - Every joined net stays within eight loads, a register of a gated group goes on that group's leaf, and otherwise on a free leaf with a ``mux2_1`` hold loop.
     - doc/eco.rst, Connection; sign-off ``electrical`` on the ECO
   * - S6
     - A used flop whose kind resets (a valid or clear bit) would have no reset after its ``RESET_B`` moves to the tie-high cell.
     - minor
     - A used flop gets its synchronous reset as an AND on its data, from the cluster's ``and2_1`` or ``nor2_1``.
     - doc/eco.rst, Connection; the four-state runs on the ECO
   * - S7
     - One register stage of the coefficient update is 90 flops against the slice's 26 spare flops, and any stage in the error loop takes it past the specification's 16 cycles.
     - minor
     - The plan lists both among what a metal-only fix cannot do.
     - doc/eco.rst, Metal-only ECO
   * - S8
     - Figures of the plan were off: 89% of the diff's gates, not 85%, the spare areas on the netlist's cell area rather than the placed one, utilization said to include the spares, and a register up to 7.1 um from its bin's centre, which used up the 5 um margin of the cover. A constant that synthesis folded into logic has no tie pin to move.
     - minor
     - Figures restated on the placed cell area, the utilization sentence corrected, the cover at 140 um, and a folded constant changed by an ``or2_1`` or ``mux2_1`` term.
     - the spare report's largest distance in ``make targets``
