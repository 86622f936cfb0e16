Jaluit-EQ design specification
==============================

Jaluit-EQ is the adaptive equalizer of a wideband satellite demodulator,
built in IHP SG13G2 for one clock of 137.5 MHz (7.272 ns). In every cycle it
takes one word of four T/2-spaced complex samples (two symbols) from the front
end, filters it with an 8-tap fractionally spaced equalizer, removes the
carrier phase, and delivers two 10-bit complex symbols to the demapper, which
is 275 Msym/s sustained. The coefficients adapt in every cycle from the error
of one of the two symbols. Ports, registers and the status word are in
doc/interface.rst.

The design has two levels. Four identical partitions ``tap_slice``
(``u_slice0`` to ``u_slice3``) each hold ``TAPS`` = 2 complex taps, the sample delay
chain, a sample store of two SRAMs and the coefficient update. The top
``jaluit_eq`` holds the input and configuration parser, the AGC and timing
error detector, the tag line, the combiner, the phase estimator and rotator,
the slicer, the error unit, the derotator and the output unit.

Number formats
--------------

All arithmetic is two's complement. A format Qm.f has f fractional bits and a
width of m+f bits including the sign. A right shift ``>>>`` is arithmetic and
rounds towards minus infinity. ``sat_w(v)`` clamps v to the range of a signed
w-bit number. ``round_k(v)`` is ``(v + 2^(k-1)) >>> k``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Fractional bits
     - Range
   * - input sample x, each part
     - 8
     - 7
     - -1 to 1
   * - coefficient c, each part
     - 10
     - 8
     - -2 to 2
   * - coefficient accumulator, each part
     - 22
     - 20
     - -2 to 2
   * - partial sum, each part
     - 15
     - 10
     - -16 to 16
   * - filter output y, each part
     - 12
     - 10
     - -2 to 2
   * - sine and cosine
     - 10
     - 8
     - -1 to 1
   * - symbol z, each part
     - 10
     - 8
     - -2 to 2
   * - ring radius
     - 10, unsigned
     - 8
     - 0 to 4
   * - squared magnitude
     - 20, unsigned
     - 16
     - 0 to 16
   * - angle
     - 10, unsigned
     - units of 2 pi / 1024
     - 0 to 2 pi
   * - pilot phase error epsilon
     - 10
     - units of 2 pi / 1024
     - -pi to pi
   * - error, each part
     - 12
     - 8
     - -8 to 8
   * - phase and phase step
     - 20
     - units of 2 pi / 2^20
     - one turn

Filter
------

``TAPS`` (``rtl/jaluit_pkg.sv``, ``TAPS`` in the model) sets the number of
complex taps in each slice and is 2. Every quantity below that depends on it is
derived from it in the RTL and the model, and is given here as a formula with
its value at ``TAPS`` = 2 (and, for comparison, at 3).

TAPS takes the value from 2 to 4 whose measured slice count comes nearest the
planned 18,000 cells: a trial synthesis gave 15,300 cells at 2 and 23,656 at 3.
The slice as built here counts 16,772 cells (``make synth-slice``: 17,925 cells
in ``reports/synth_stat.txt`` less the two SRAMs and the 1,151 buffers that
``flow/netlist.tcl`` removes, RSZ-0026 in ``netlist.log``).

The filter has 4 * ``TAPS`` = 8 complex taps c0 to c7 at T/2 spacing, ``TAPS``
in each slice: slice s holds taps ``TAPS`` * s + j as its local taps j = 0 to
``TAPS`` - 1. The span is four symbols. Each output pair (two symbols, lanes 0
and 1) is

    y_L = sum over k of c_k * x[e_L - k],  e_L = 4a - 4D + 2L

where a is the index of the newest word in slice 0, x[4n+i] is sample i of
word n, and D is ``WINDOW_DEPTH_WORDS`` below. Lane 1 is two samples (one
symbol) later than lane 0.

With one register per hop, slice s holds word a-s in its newest history
register W[0]. Counting the samples of W[0] as offsets 0 to 3, of W[1] as -4 to
-1 and so on, local tap j of lane L in slice s multiplies the sample at offset

    -4D + (4 - TAPS) s + 2L - j

so slice s takes its window of ``TAPS`` + 2 samples (both lanes) (4 - ``TAPS``) *
s samples newer relative to its own history than slice 0. D is the least whole
number of words that keeps the window of slice 3 inside its own history (newest
offset at most 3), and the output pair must be a whole word, so

    D = WINDOW_DEPTH_WORDS = (3 (4 - TAPS) + 2) div 4

which is 2 at ``TAPS`` = 2 (1 at 3). The window of both lanes is then the
offsets -4D - (``TAPS`` - 1) + (4 - ``TAPS``) s to -4D + 2 + (4 - ``TAPS``) s,
at ``TAPS`` = 2 the four samples at offsets 2s-9 to 2s-6: slice 0's window sits
two words deep, in W[3] and W[2], and slice 3's in W[1] and W[0]. Each slice
keeps ``HISTORY_WORDS`` = D + 1 + ceil((``TAPS`` - 1) / 4) = 4 words of history
(3 at ``TAPS`` = 3), W[0] (also its ``chain_sample_o``) to W[3]. The window is
selected from the history registers by ``slice_index`` and feeds the product
registers directly, so the history is the filter's stage -2. Of W[3] only
the sample at offset -9, which slice 0's window takes, is read, and
synthesis removes the rest of that word. All four
partial sums of one pair leave their slices in the same cycle, so the top needs
no alignment delay.

Each partial sum is formed in two register stages. The first registers, for
each lane L and local tap j, the four real products of c_j and the sample x at
the offset above (c_real * x_real, c_imag * x_imag, c_real * x_imag and
c_imag * x_real, 18 bits each, 15 fractional bits). The second forms the
complex products, real part c_real * x_real - c_imag * x_imag and imaginary
part c_real * x_imag + c_imag * x_real, adds the ``TAPS`` products of each part
and registers ``(sum) >>> 5`` as the 15-bit partial sum. The complex product
is split over the two stages because two multiplies and their sum in one
cycle missed the clock at the slow corner.

Reset, and a coefficient clear, load the value 1.0 (256, half of full scale)
into the real part of the main tap 4 * round(``TAPS`` / 2) (``MAIN_TAP``), tap 4
at ``TAPS`` = 2 (slice 2, local tap 0), and zero into every other part. A
filter of all zeros would give the blind errors no gradient. The main tap lies
``MAIN_TAP`` / 4 = 1 word from tap 0 and lane 0, tap 0 sits D = 2 words below
word a, so the output carries the symbols of word a - ``TAG_LINE_WORDS`` with

    TAG_LINE_WORDS = MAIN_TAP / 4 + D

while slice 0 holds word a, and the tag line delays tags by that number of
words: 3 at ``TAPS`` = 2 (1 + 2), as at ``TAPS`` = 3 (2 + 1). The filter span
reaches back to word a - D - ``TAPS``, so a symbol slot is valid once
``VALID_WORDS`` = D + ``TAPS`` + 1 = 5 sample words have been accepted (5 at
``TAPS`` = 3 too). Both figures are checked by the bench: a tag line one word
off would put every measured symbol against the wrong sent symbol.

Sample delay chain and hold
---------------------------

The top launches each accepted sample word into slice 0 with its lane bit.
The lane bit is 0 for the first sample word after reset and toggles with
every sample word, so it never changes in a hold. In a hold cycle
(``cfg_hold_i`` at 1) every chain and history register keeps its value. The
error lane of a slot is the lane bit of its word a - ``TAG_LINE_WORDS``, which
the tag line carries with the slot; the top broadcasts it with the error
(``err_lane_i``), so a slice needs no lane of its own for the update.

Because the history is frozen, a hold slot repeats the sums of the slot
before it. That slot is invalid: its output carries a status word or a bubble,
its error is invalid, and the phase does not advance.

Error loop
----------

The loop runs from a slice's partial-sum register to the coefficient register
of every slice. Each row is one register stage, numbered from the partial-sum
register. The loop takes 16 cycles, the most allowed, and each coefficient
accumulates in one cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Registered at the end of the stage
   * - 0
     - slice
     - partial sums of both lanes
   * - 1
     - top
     - pair sums, slices 0 with 3 and 1 with 2, at the facing pins
   * - 2
     - top
     - y = sat_12(sum of both pair sums); cosine and sine of both lane phases
   * - 3
     - top
     - rotator products; squares of the error lane's y; vectoring of y, iterations 0 and 1
   * - 4
     - top
     - rotated symbols z of both lanes; squared magnitude; vectoring iterations 2 and 3
   * - 5
     - top
     - ring decision and the ring's parameters; vectoring iterations 4 to 6; pilot vectoring of the other lane's z,
       iteration 0
   * - 6
     - top
     - vectoring iterations 7 to 9, angle of the error lane's z; pilot vectoring, iterations 1 and 2
   * - 7
     - top
     - point decision; magnitude error; pilot phase error of both lanes
   * - 8
     - top
     - cosine and sine of the decided point; blind error product g
   * - 9
     - top
     - decided point products
   * - 10
     - top
     - error in the rotated frame, scaled
   * - 11
     - top
     - derotator products
   * - 12
     - top
     - derotated error and its lane in the broadcast register, with ``cfg_load_i``
   * - 13
     - slice
     - error input register with the step; the error lane's samples of the store read data at the SRAM pins
   * - 14
     - slice
     - error times the conjugate window of the error lane
   * - 15
     - slice
     - product shifted right by the step
   * - 16
     - slice
     - coefficient accumulate

The output register (``sym_*``) takes the rotated symbols at stage 5.

The angle and the magnitude are taken from the filter output y of the error
lane rather than from z, so that the vectoring can start two stages earlier.
One vectoring iteration takes about 2 ns at the slow corner, and this keeps it
to at most three iterations a stage. The
rotator's phase is then subtracted from the angle of y. The pilot angle of the
other lane needs only five iterations, so it is taken from that lane's z at
stage 4 and fits stages 5 to 7 (Phase estimator).

Stage by stage
~~~~~~~~~~~~~~

Stage 1 and 2. Each part of the pair sums is the 16-bit sum of two partial sums.
Stage 2 registers ``y = sat_12(pair_a + pair_b)`` for each part of both lanes.

Rotator (stages 2 to 4). In stage 2 the phase unit registers the cosine and
sine of the lane phases with the table indexes p0 and p1 (Phase estimator).
Stage 3 registers the four products of each lane, each 22 bits with 18
fractional bits. Stage 4 registers

    z_real = sat_10(round_10(y_real * cos + y_imag * sin))
    z_imag = sat_10(round_10(y_imag * cos - y_real * sin))

which is y turned by minus the lane's phase. Stage 4 also registers the error
lane's z, which the slot carries to stage 10.

Magnitude (stages 3 and 4). Stage 3 selects the error lane's y by the slot's
lane bit and registers the squares of its parts (23 bits each, 20 fractional
bits). Stage 4 registers the squared magnitude
``m2 = (square_real + square_imag) >> 4`` (20 bits, 16 fractional bits).

Vectoring (stages 3 to 6). The vector is the error lane's y. If y_real is
negative, the vector is negated and the angle accumulator starts at 8192, else
at 0. The accumulator has 14 bits in units of 2 pi / 16384, the vector parts
are 15 bits. Then for each iteration i from 0 to 9, using the old values of
both parts:

    if v_imag >= 0:  v_real += v_imag >>> i;  v_imag -= v_real >>> i;  acc += T_i
    else:            v_real -= v_imag >>> i;  v_imag += v_real >>> i;  acc -= T_i

with T = 2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5. Iterations 0 and 1 run
in stage 3, 2 and 3 in stage 4, 4 to 6 in stage 5, and 7 to 9 in stage 6,
which registers the angle of z

    A = ((acc + 8 - 64 * p_L) >>> 4) mod 1024

where p_L is the 8-bit table index of the error lane's phase. Stage 4 turns
iteration 2 by the sign of its register and forms both results of iteration 3
directly from the register, each as one exact sum
(``X - (Y >> 3) = (8X - Y + 7) >> 3``, ``X + (Y >> 3) = (8X + Y) >> 3``),
which the turn of iteration 3 picks. Iteration 4 moved to stage 5 after the
routed top of the fourth pass missed setup by 0.23 ns in stage 4, where stage
5 had 2.51 ns to spare (run ``top-fourth``); the turn of iteration 4 is the
sign of the stage register. Stage 6 adds the
registered turns, the rounding and the lane phase once, forms the four sums
with the turns of iterations 8 and 9 beside the vector, and registers the one
that the vector decides.

Ring decision (stage 5). With rings 0 to M-1 (M is 3 for 32APSK and 4 for
64APSK) and thresholds ``T_i = (R_i + R_{i+1})^2`` for i up to M-2, the ring r
is the number of thresholds with ``4 * m2 >= T_i``. Stage 5 registers the
ring's point count N_r, its angle step P_r, its radius R_r and the square S of
the radius that the error uses (``cma_radius`` in constant-modulus adaptation,
R_r otherwise), together with the adaptation state and error shift in use. It
also registers m2 and the good-ring flag ``|m2 - R_r^2| >>> 6 <= ring_threshold``.

The squares R_i^2, the thresholds T_i and ``cma_radius``^2 change only when a
configuration loads, and are held in force beside the radii. One squarer forms
them from the pending fields, one a cycle in the order R0 to R3, the three sums
R_i + R_{i+1} and ``cma_radius``, starting at the edge that launches a packet's
marker. The pending fields stay steady from that edge until the slices load the
packet. The last square is staged at the ninth edge after it, and the marked
slot reaches the load edge of the slicer (stage 4) at the tenth edge at the
earliest: three more sample words through the tag line, then stages 0 to 4.
Reset loads the squares of the reset radii. The staging registers take a
clock edge only while the squarer delivers a square (eight edges a packet),
through a clock gate of their own, and hold their squares in between.

.. list-table::
   :header-rows: 1

   * - Ring
     - 32APSK points
     - 64APSK points
     - P_r for N_r points
   * - 0
     - 4
     - 4
     - 4096 for 4
   * - 1
     - 12
     - 12
     - 1365 for 12
   * - 2
     - 16
     - 20
     - 1024 for 16, 819 for 20
   * - 3
     - none
     - 28
     - 585 for 28

Ring i has N_i points at the angles 2 pi (k + 1/2) / N_i, k = 0 to N_i - 1.

Point decision (stage 7). The point index is ``k = (A * N_r) >> 10`` and the
point angle, in units of 2 pi / 256, is
``phi = (((2k + 1) * P_r + 64) >> 7) mod 256``. Stage 7 also registers the
magnitude error ``dm = sat_12((m2 - S) >>> 6)`` (10 fractional bits), and the
pilot phase error epsilon of both lanes (Phase estimator), which the phase
unit uses only for a valid pilot slot.

Stage 8 registers ``cos(phi)`` and ``sin(phi)`` from the sine table and the
blind error product ``g = z * dm`` (22 bits per part, 18 fractional bits).
Stage 9 registers the products ``R_r * cos(phi)`` and ``R_r * sin(phi)`` (20
bits, 16 fractional bits), so that the decided point is
``d = round_8(R_r * cos(phi)) + j round_8(R_r * sin(phi))``.

Error (stage 10). In decision-directed adaptation the error is ``z - d``, else
it is ``g >>> 10``. Stage 10 registers ``e = sat_12(error >>> shift)`` for
each part, with the shift of the state in use (``cma_shift``, ``rde_shift`` or
``dd_shift``). It also registers the good-point flag
``|(z - d)_real| + |(z - d)_imag| <= point_threshold``, which the adaptation
state machine uses.

Derotator (stages 11 and 12). Stage 11 registers the four products of e with
the cosine and sine of the error lane, which travel with the slot from stage 2.
Stage 12 registers

    err_real = sat_12(round_8(e_real * cos - e_imag * sin))
    err_imag = sat_12(round_8(e_imag * cos + e_real * sin))

which is e turned back by exactly the phase that the rotator applied to that
symbol. ``err_valid`` is 1 for a valid symbol slot, and ``err_lane`` is the
slot's error lane, which the slot carries from stage 0.

Update (stages 13 to 16, in each slice). Stage 13 registers the error, its
valid (``err_valid_i`` and ``update_enable`` and the store filled, see Sample
store), the clear flag and the step. In the same stage the store registers the
error lane's ``TAPS`` samples, and local tap j takes x_j, lane sample
``TAPS`` - 1 - j (window sample ``TAPS`` - 1 + 2L - j of lane L). Stage 14
registers the gradient

    g_j = e * conj(x_j)

(21 bits per part, 15 fractional bits), stage 15 registers

    p_j = g_j >>> step

and stage 16 updates each part of each tap with a subtraction and a
saturation alone:

    acc_j = sat_22(acc_j - p_j)      if valid
    acc_j = reset value              if clear

The registers of stages 14 and 15 take a new value only for a valid error,
each through its own clock gate, and reset to 0. The step travels with the
slot in one 4-bit register a stage. The shift has its own stage because the
complex product and the shift together miss the clock at the slow corner, and
a shift in the accumulate adds the step's fanout to the 23-bit subtraction.

The coefficient that the filter uses is ``c_j = acc_j >>> 12``.

Sample store
------------

Each slice writes, in every cycle, the whole window of its slot, both lanes,
into the store: the ``TAPS`` + 2 = 4 samples of the filter's window,
oldest first (offsets 2s-9 to 2s-6 at ``TAPS`` = 2). Window sample i occupies
bits 16i+15 to 16i of the 64-bit word, in the input's format, so the word is
full: ``u_sram_low`` holds bits 31 to 0 (samples 0 and 1) and ``u_sram_high``
bits 63 to 32 (samples 2 and 3). Storing only the error lane's window, as at
``TAPS`` = 3, would fill 32 bits at ``TAPS`` = 2 and leave the upper SRAM
empty, which synthesis removes. At ``TAPS`` = 3 or 4 the window (80 or 96
bits) no longer fits two SRAMs, and such a build needs a third SRAM or the
write-side lane selection back. The write data register is loaded from the
window (stage -1), and port A writes it at the partial-sum edge (stage 0).

The read data register takes only the error lane's ``TAPS`` samples, window
samples 2L to 2L + ``TAPS`` - 1 of lane L (32 bits at ``TAPS`` = 2, one SRAM's
word). A 2-input multiplexer ahead of it selects them by ``err_lane_i`` taken
straight from the port. The slice cannot tell the stored word's lane from its
addresses, because holds advance the addresses but not the lane, and the lane
that the top broadcasts with the error is valid in the cycle in which
``B_DOUT`` is (stage 13), so the read data register and the error input
register capture at the same edge. ``B_DOUT`` arrives about 5.6 ns after the
clock at the slow corner with OCV, and the multiplexer adds about 0.3 ns, so
the path fits the 7.272 ns clock with one multiplexer and no more logic.

Port B reads only the SRAM that holds the lane the read data register will
take: ``u_sram_low`` for lane 0 and ``u_sram_high`` for lane 1. The other
SRAM's ``B_MEN`` is 0 in that cycle, so it is not read. The slice forms the
lane itself, one cycle ahead of ``err_lane_i``. While a slot is in stage -1,
the chain's lane register holds the lane bit of word a-s, and the slot's
error lane is the lane bit of word a-3 (Sample delay chain and hold). The
lane bit toggles with every sample word, so the error lane is that register
inverted in slices 0 and 2 and unchanged in slices 1 and 3
(``slice_index[0]`` is 0 in slices 0 and 2). A 13-stage lane line, which
resets to 0 and advances in every cycle, holds holds included, carries it from
stage 0 to stage 12, where it drives both ``B_MEN`` pins for the read issued
at the end of that stage. In every slot whose error is valid this lane equals
``err_lane_i`` in stage 13, whatever ``delay`` is in force, because it is the
slot's own lane and not the stored word's. In a hold slot or before the chain
holds five words after reset, the lane line can differ from ``err_lane_i``,
and the read data register then takes a word that the update does not use,
because the error is not valid.

The write address is a 5-bit counter that starts at 0 after reset and advances
in every cycle, holds included. Port B reads the address ``delay`` below the
one that port A writes in the same cycle, so a word written at stage 0 is read
at stage ``delay`` and its data is registered at the SRAM pins one stage
later. With ``delay`` = 12 the read data meets the slot's own error in stage
13, so 12 is the reset value and the only value that pairs each error with its
window. Address bits 7 to 5 are 0, so the store is 32 deep, and the lane is not
stored because the error lane travels with the slot. The store's write and read
timing changed neither with ``TAPS`` = 2 nor with the update's shift stage,
which follows the pairing at stage 13, so the reset value of ``delay`` stays 12
and its legal range 1 to 31.

The store is not reset. A fill counter that starts at reset lets a slice take
errors only from the 33rd edge after the last edge with ``rst_n`` at 0, when
every word that the store can return has been written since reset. The update
product and shift registers take a new value only for such an error, so they
never hold a word that was not written since reset, and the four-state reset
run of the slice sees no unknown there. With a ``delay`` other than 12 the
fill counter does not cover the chain words, so the first errors after a reset
can meet windows of words received before it. Such a delay is meant only for a
design with another loop latency.

Adaptation
----------

The error uses one of three criteria:

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Error before the shift
   * - constant modulus
     - 1
     - z (|z|^2 - Rc^2)
   * - radius-directed
     - 2
     - z (|z|^2 - R_r^2), with R_r the decided ring
   * - decision-directed
     - 3
     - z - d

In automatic adaptation the state starts at constant modulus after reset and
after a coefficient clear. The state machine counts, in stage 10, the valid
errors of slots that carry the constant-modulus or radius-directed state, in
blocks of 256, while the ``adaptation`` field in force in stage 10 is 0. A
good error of a constant-modulus slot has the good-ring flag, and a good error
of a radius-directed slot the good-point flag. When the 256th error of a block
is counted and the block holds at least ``lock_count`` good errors, this one
included, the state advances (constant modulus to radius-directed to
decision-directed). Both counts restart at the end of every block and at a
clear. The state stays in decision-directed. A nonzero ``adaptation`` field
forces its state and holds the automatic state and its counts.

The state in use is sampled in stage 5 and travels with the slot, so each slot
is handled with one state in every stage.

Phase estimator
---------------

The phase unit holds the phase theta and the phase step per symbol omega. Lane
0 is turned by theta and lane 1 by theta + omega. The phase table index of a
lane is ``((theta_L + 2048) >> 12) mod 256``. The register holds theta + 2048,
so that lane 0 reads its index from it and lane 1 after one addition.

At the edge that registers a slot in stage 2, the unit registers the cosine
and sine of both lanes from the present theta and omega, and updates:

    theta = theta + 2 omega (if the slot is a symbol slot, else + 0) + correction_theta
    omega = omega + correction_omega

The corrections come from the pilot phase error epsilon of stage 7 of an
earlier slot, which is valid in the cycle after a valid pilot slot has passed
stage 7 with ``phase_tracking`` at 1:

    correction_theta = round_g(epsilon * 1024), g = phase_gain
    correction_omega = round_g(epsilon * 1024), g = frequency_gain

and 0 otherwise (a gain of 0 takes the product unshifted). A plain shift here
would bias omega by half a unit at every pilot, which leaves a static phase
error of over a degree at the reset gains. A written ``frequency`` replaces omega at that edge for the
slot that carries the packet's marker, and the frequency correction of that
edge is dropped. Both registers are 20 bits and wrap.

Sine table. ``sin(p)`` for a 8-bit index p uses the quarter-wave table
Q[i] = round(256 sin(2 pi i / 256)), i = 0 to 64. With quadrant q = p[7:6] and
i = p[5:0], sin(p) is Q[i], Q[64-i], -Q[i] and -Q[64-i] for q = 0 to 3, and
cos(p) = sin(p + 64).

    Q = 0, 6, 13, 19, 25, 31, 38, 44, 50, 56, 62, 68, 74, 80, 86, 92, 98,
        104, 109, 115, 121, 126, 132, 137, 142, 147, 152, 157, 162, 167,
        172, 177, 181, 185, 190, 194, 198, 202, 206, 209, 213, 216, 220,
        223, 226, 229, 231, 234, 237, 239, 241, 243, 245, 247, 248, 250,
        251, 252, 253, 254, 255, 255, 256, 256, 256

Pilot phase error
~~~~~~~~~~~~~~~~~

Both symbols of a pilot word are the pilot point, on ring 0 at 45 degrees.
The pilot phase error of a slot is the mean of the errors of its two lanes,
rounded half to even,

    s = e_error + e_other
    epsilon = (s + ((s >> 1) & 1)) >>> 1

which is 10 bits signed in units of 2 pi / 1024, from -393 to 392. The phase
unit and its corrections are those of release 1.1, so the loop gain is what it
was with the error lane alone (whose error was epsilon there). Round half to
even adds the second bit of the sum before the shift and so carries no bias
into omega, where a plain shift would bias epsilon by a quarter of a unit.
The halving costs 2 pi / 2048 of resolution, far below the noise of one pilot
symbol.

The error lane's error comes from the angle A of its z (Vectoring):

    e_error = ((A - 128 + 512) mod 1024) - 512

The other lane's error comes from a short vectoring of that lane's z, which is
registered at stage 4 (Rotator). With I and Q its parts, the vector starts as

    u = I + Q,  v = Q - I,  acc = 0

which is z turned by exactly -45 degrees (and scaled by sqrt 2, which does not
change the angle), so that a pilot at its nominal phase lies on the positive
real axis. Iterations i = 0 to 4 follow with the rule and the table T of the
vectoring above, on parts of 12 bits and a 14-bit accumulator, and

    e_other = acc >>> 4

which is 10 bits signed, from -274 to 273. The parts stay within 12 bits for
every 10-bit z (checked over all 2^20 inputs). The accumulator is truncated
rather than rounded. The floors of the iterations bias the short vectoring
upwards by 0.3 degrees at 20 dB, almost one unit, and the truncation takes
half a unit back. The mean error of both lanes then stays within 0.05 degrees
of the error lane's own (0.15 degrees for 32APSK and 0.2 degrees for 64APSK).

The five iterations cover 96.3 degrees either side of the pilot point. For a z
further off, every turn has the sign of its error, and e_other stays at -274
or 273. At exactly half a turn, and for z = 0, every turn is clockwise and
e_other is 273. The error lane's error covers the whole turn, so a pilot more
than 96.3 degrees off still turns theta the right way, by at least three
quarters of the correction that the error lane alone would give (except
within 0.2 degrees of half a turn, where the two errors have opposite signs).
A pilot field of zeros, such as a dropout, gives e_other = 273 in every word.
The error lane's y is 0 too, which gives acc = 4540 and
e_error = ((668 - 4p) mod 1024) - 512, where p is the error lane's table
index, so epsilon lies between -120 and 390 depending on p (214 at p = 0). The
rotator clamps each part of z on its own, so a saturated symbol of the other
lane is measured up to 6 degrees nearer to the closest multiple of 45 degrees,
with the right sign. The error lane is measured from y, before the clamp.

The registers of the other lane's error hold data only and have no reset.
Their results count only for a slot whose stage 7 valid and pilot bits are
set, and those bits reset, so the first correction after a reset comes from a
pilot slot that entered stage 5 after it.

After iteration 4 the vector lies within atan(1/16) = 3.6 degrees of the real
axis. Over phase errors of up to 20 degrees without noise, e_other differs from
the true phase error by 2.1 degrees RMS and 4.1 degrees at most, for the pilot
radii of both modulations. At 20 dB one pilot symbol has a phase error of
about 18 degrees RMS for 32APSK and 24 degrees for 64APSK, so the short
vectoring adds under 1% to the RMS of its lane. Each further iteration would
cost one adder for each part and halve the residual, which the noise hides.
For one field of 32APSK at 20 dB (verification, Pilot phase figure), four
iterations give 8.41 degrees RMS, five 8.28 and six 8.27.

Two other detectors were weighed against the short vectoring:

- A second full vectoring of ten iterations would give the same accuracy
  within that 1%. It cannot start from z at stage 4 and finish by stage 6, so
  it would have to start from y in stage 3 beside the error lane's vectoring,
  which costs about 2,750 cells.
- A linear detector, v scaled by 1024 / (2 pi sqrt 2 R0), has the same noise
  near the pilot point, but its gain follows the amplitude of the pilot, which
  the equalizer sets and which differs from R0 during acquisition, and its
  scale needs a multiplier by a constant derived from ``radius0``. Its output
  also falls again beyond 90 degrees.

The other lane's error is formed in stages 5 to 7 from the stage 4 registers
of z, in logic of its own that shares no path with the vectoring of the error
lane. Stage 5 holds the lane select and one comparison, stage 6 two additions
for each part, and stage 7 a comparison, a table and one 11-bit addition,
where a stage of the vectoring holds three iterations. The lane select reads
a register of the unit's own that takes the lane bit of stage 3, so that it
does not wait for the fanout of the loop's stage 4 lane bit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic
     - Registered at the end of the stage
   * - 5
     - selects the z of the lane other than the slot's error lane, compares Q with I (the turn of iteration 0),
       and forms the vector after iteration 0 and the turn of iteration 1
     - the vector after iteration 0 and its negation (11 bits each part), the turns of iterations 0 and 1
   * - 6
     - iterations 1 and 2, one sum for each part each
     - the vector after iteration 2 (12 bits each part), the turns of iterations 0 to 2
   * - 7
     - the imaginary part of iteration 3, whose sign is the turn of iteration 4, e_other from the five turns
       (32 values), its sum with e_error and the halving
     - epsilon

Iteration 0 shifts by nothing, so after it the vector is exactly 2 (Q, -I)
when Q >= I and 2 (I, Q) otherwise, and stage 5 forms no sum for it. The
vector after iteration 4 is not needed, only the turn of iteration 4.

Epsilon is registered at stage 7 and valid in the same cycle as with one lane,
so the corrections reach theta and omega at the same edges. The error loop
(16 cycles), the coefficient accumulate (one cycle), the AGC, the timing
error, the tags, the status words and every latency stay as they are. Only the
symbols and what follows from them (errors, coefficients and adaptation state)
change, through theta and omega.

The other lane's error adds 74 flops (one lane select, 46 in stage 5 and 27
in stage 6) and no clock gate, and the phase unit does not change. The new unit
``eq_pilot_angle`` maps to 556 cells (8,515 um2) on its own. What the change costs in the released
layout, the cells that the ECO adds, removes and buffers, is given in the run
record of release 1.2 (runs/README.rst, Release 1.2).

AGC and timing error
--------------------

For each accepted sample word the AGC registers the power
``real^2 + imag^2`` of each of its four samples (16 bits unsigned, 14
fractional bits) at the edge after the word is accepted. At the next edge it
registers the step ``(agc_target - p) >>> agc_shift``, where ``p`` is the word
power, the sum of the four (18 bits unsigned). At the edge after that the AGC
level register (20 bits unsigned) takes ``clamp(level + step, 0, 2^20 - 1)``,
and ``fe_agc_level_o`` takes bits 19 to 10 of that new level, with
``fe_agc_valid_o`` at 1. In cycles without a step, ``fe_agc_level_o`` shows the
level as it is. The level resets to 2^19.

The Gardner detector uses the word and the sample word before it (x' for its
samples):

    e_t = (x0 - x'2) . x'3  +  (x2 - x0) . x1

where ``a . b`` is ``a_real b_real + a_imag b_imag``. The four differences
(9 bits) and the four samples that they multiply are registered at the edge
after the word is accepted, the four products (16 bits) at the next, and
``fe_timing_error_o = sat_12(sum >>> 6)`` of their sum at the edge after that,
with ``fe_timing_valid_o``, in the same cycle as the AGC level of that word.
Both outputs change at the third edge after the edge at which the input
register takes the word from the pins. Each stage of the AGC and of the
detector has at most one multiply or one multi-operand sum, because the input
register fans out across the spine.

Configuration timing
--------------------

The input unit registers the input pins, and in the next cycle (the decode
stage) registers a configuration word into the pending fields, a sample word
into the launch register towards slice 0, and for every cycle the hold flag.
Each pending field has an in-force copy in each unit that uses it. A packet's
marker is set on the sample word that ends it, if at least one word of the
packet was not rejected as busy, and travels with that word down the tag line, which
holds, like the chain, one entry per word. Each unit loads
its copy at a fixed point of the marked word's path:

.. list-table::
   :header-rows: 1

   * - Unit
     - Fields
     - Loaded at the edge that registers the marked word's
   * - AGC
     - ``agc_target``, ``agc_shift``
     - word power
   * - phase
     - ``phase_tracking``, ``phase_gain``, ``frequency_gain``, ``frequency``
     - slot in stage 2
   * - slicer and error
     - ``modulation``, radii and thresholds, ``cma_radius``, ``adaptation``, shifts, lock fields, clear of the automatic state
     - slot in stage 4
   * - slices
     - ``step``, ``update_enable``, ``coefficient_clear``, ``delay``
     - slot in stage 13 (``cfg_load_i`` is 1 with the broadcast of stage 12)

A load changes the in-force copy at its edge, and whatever is registered at
that same edge is still computed with the old copy. The marked slot is
therefore the first that is handled with the new values, in every unit:

- The slicer and error unit sample ``modulation``, the ring parameters,
  ``cma_radius``, the adaptation state in use and its shift in stage 5, and
  the slot carries them to stage 10. ``ring_threshold`` is used in stage 5.
  ``point_threshold`` and ``lock_count`` are used in stage 10 as in force
  then, so they already apply to the five slots ahead of the marked one. The
  clear of the automatic state (with ``coefficient_clear``) also happens at
  the load edge.
- The phase unit uses the new gains and ``phase_tracking`` for the corrections
  at the edges after the load. A written ``frequency`` is loaded into omega at
  the load edge itself, and theta advances at that edge with the old omega.
- In the slices, stage 13 of the marked slot takes ``update_enable``, ``step``
  and ``coefficient_clear`` straight from the ports while ``cfg_load_i`` is 1.
  The read address register is computed from the in-force ``delay``, so reads
  with the new delay start at the second edge after the load.

The packet is in flight from the edge that launches its marker to the edge
that registers the marked slot in stage 13. A configuration word decoded at
that last edge is still rejected. The tag line delays the marker by
``TAG_LINE_WORDS`` = 3 words, so that time depends on the sample words that
follow.

Tag line and output
-------------------

The tag line holds the tag, lane bit and marker of the last ``TAG_LINE_WORDS``
+ 1 = 4 words (a to a-3, ``TAG_LINE_WORDS`` = 3, Filter) in step with slice 0's
history, and holds with it. The slot pipeline takes, in
every cycle, either the entry of word a-3 or, in a hold slot, the kind of the
hold, and in the hold of a configuration word also its status word. A symbol slot is valid once five sample words have
been accepted since reset. The output register takes, at stage 5:

.. list-table::
   :header-rows: 1

   * - Slot
     - ``sym_valid_o``
     - ``sym_tag_o``
     - ``sym_data_o``
   * - symbol slot, valid
     - 1
     - tag of word a-3
     - z of both lanes
   * - symbol slot, not yet valid after reset
     - 0
     - 0
     - 0
   * - hold of a configuration word
     - 1
     - 3
     - status word
   * - hold of a bubble
     - 0
     - 0
     - 0

The output register takes the symbols of a sample word at the ninth edge
after the one at which the input register takes the third sample word after
it. A status word leaves at the ninth edge after the input register takes its
configuration word. Every latency is a fixed number of cycles.

Reset
-----

Reset clears the control state and leaves the data path alone. The registers
that reset are:

- the valid, kind, pilot and marker bits of every slot pipeline stage, the
  tag line's markers, the decode hold flag (which resets to a bubble), the
  launch lane bit, the sample word counter and the span count;
- the pending fields and command flags, ``busy``, and every in-force copy;
- the broadcast valid and ``cfg_load``, the slices' stage 13 to 15 valid and
  clear bits, the slices' update product and shift registers (to 0), the
  store's write address, lane line and fill flag;
- the coefficient accumulators (to the reset coefficients), theta and omega
  (to 0), the AGC level (to 2^19), the adaptation state and its counts;
- every output register.

Each slice's history registers and the store's write data register also
reset, to 0, so that the sample store is written with defined words only.
So does each slice's chain lane register, so that the lane line and both SRAM
read enables are defined from the first cycle after reset.
Filter products, sums, symbols and the sample store keep whatever they hold.
Each of them reaches an output only through a slot that the five-word rule,
the fill counter or a valid bit masks until it has been overwritten after
reset.

Clock gating
------------

Clock gates (``clock_gate``, which wraps ``sg13g2_slgcp_1``) gate the chain
and history registers of each slice and the tag line with the inverse of the
hold, the update product registers with their valid error, the update shift
registers with their valid product, the coefficient
accumulators with their update or clear, and the configuration registers with
their load. The enable of each of these gates is its
functional enable OR reset, so that a synchronous reset reaches every gated
register. Their test enable is ``scan_en``.

Two groups of registers without a reset have gates whose enable is the
functional enable alone, and whose test enable is ``scan_en`` as for the
others:

- the slicer's eight staged squares, enabled while the squarer delivers a
  square;
- the seven status registers of the tag line's slot pipeline (stages -2 to
  4). The enable of each is the configuration flag or tag that the same edge
  registers beside the status: ``hold_config`` for stage -2, the stage -2
  configuration flag for stage -1, and the tag of the stage before for stages
  0 to 4. A slot that leaves as a status word is a configuration slot in every
  stage, so the output takes its own status word. Between configuration slots
  these registers keep the last status word, which no output reads.

Floorplan and clocking
----------------------

The die and partition sizes, pin placement, grid and clock tree are in
doc/floorplan.rst, with the port budgets of the slice.

RTL freeze
----------

The RTL is frozen again at commit 1dcabaf, the last change of rtl/ (two taps
per slice, the whole window in the store, the shift stage, the pipelined
timing-error detector and AGC, the radius squares formed while a packet
loads). The outline is derived from that netlist and fixed:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - slice width
     - the free variable, set so that the die comes out about 2:1
     - 1240 um
   * - slice height
     - 54% of the slice's 201,544 um2 of cells after scan over the core less the SRAMs, rounded up
     - 480 um
   * - spine height
     - 58% of the top's 453,934 um2 of own cells after scan over the spine, in whole rows
     - 313.74 um
   * - die
     - two slices and a 30 um channel wide, two slices and the spine high
     - 2510 x 1274 um, 1.97:1

After the freeze, a change of the RTL needs a reason from a report, a review
or a failing test, and its commit message gives that reason.

One change followed the freeze: vectoring iteration 4 moved from stage 4 to
stage 5 of the top (commit 2f1e064), because the routed top missed setup by
0.23 ns in stage 4 while stage 5 had 2.51 ns to spare (run ``top-fourth``).
The latency and the outputs are unchanged, the top's bench passes, and the top's
own cells after scan came to 453,685 um2, so the spine height stays.

Two changes of the slice followed, both in commit bfd605c. The filter's
product stage registers the four real products of each tap in place of the
complex product, because the routed slice missed setup by 0.321 ns at sign-off
in the window-to-product paths, 7.7 ns of multiply and add (run rel4). The
chain's history and window registers and the store's write data register now
reset, because ``make xsim-slice`` failed on an SRAM word written from
history that reset left unknown. The latency and the outputs are unchanged,
and the bench passes at both levels. The slice's cells after scan came to 209,630 um2
(201,544 at the freeze), and its height stays at 480 um.

Placed at two taps, the slice missed setup by 0.078 ns at slow side by side
(1500 x 390 um) before the floorplan changed, in the filter's coefficient
products and the update's complex product.

Release 1.2 changed the pilot phase error (Pilot phase error). Release 1.3
changes the RTL for power in the same outline, pins and pin order, with the
reasons of doc/power.rst: the lane line and single SRAM read of the store,
the reset of each slice's chain lane register, the gated status registers
and staged squares, and the window taken from the history. Every output is
unchanged, cycle for cycle.

Size of the top by unit
~~~~~~~~~~~~~~~~~~~~~~~

The plan gave the top's own logic 15,000 cells, without a split by unit. The
table gives the cells of each unit as Yosys counts them per module before
flattening, at the end of the flow's mapping (``flow/synth.tcl`` up to
``flatten``, ABC's buffers included, which the flow removes before placement),
for the RTL at the freeze and for the RTL with the staged squares and the pipelined detector. The placed top
(``make place-top`` with the slice views of ``slice-incremental``) had 41,627
cells and 525,525 um2 at the freeze and has 39,319 cells and 510,307 um2 now,
slice pin buffers included.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at the freeze
     - Cells now
     - Change
   * - AGC (u_agc)
     - 3,406
     - 3,443
     - +37
   * - input and configuration (u_input)
     - 666
     - 666
     - +0
   * - slot pipeline and carries of the loop (u_loop)
     - 454
     - 454
     - +0
   * - combiner
     - 1,553
     - 1,553
     - +0
   * - derotator
     - 3,601
     - 3,601
     - +0
   * - error and adaptation
     - 2,326
     - 2,326
     - +0
   * - magnitude
     - 1,511
     - 1,511
     - +0
   * - phase estimator
     - 1,806
     - 1,898
     - +92
   * - rotator, lane 0
     - 3,529
     - 3,529
     - +0
   * - rotator, lane 1
     - 3,529
     - 3,529
     - +0
   * - slicer (with its point table)
     - 8,467
     - 5,592
     - -2875
   * - vectoring
     - 2,040
     - 2,803
     - +763
   * - output (u_output)
     - 183
     - 183
     - +0
   * - tag line (u_tag_line)
     - 410
     - 410
     - +0
   * - timing-error detector (u_timing)
     - 2,463
     - 2,497
     - +34
   * - clock gates of the units
     - 15
     - 15
     - +0
   * - all own cells
     - 35,959
     - 34,010
     - -1949

