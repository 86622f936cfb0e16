Jaluit-EQ interface
===================

Jaluit-EQ has one clock, ``clk``, and one synchronous active-low reset, ``rst_n``.
Every input is sampled on the rising edge of ``clk`` and every output changes
only on that edge. This page gives what you see at the ports of the top
``jaluit_eq`` and of the partition ``tap_slice``, the configuration registers
and the status word. The numbers formats and the pipeline behind the ports are
in the design specification (doc/spec.rst).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - 137.5 MHz in mission mode (``func``), 25 MHz in scan shift (``shift``)
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, held at 0 in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - south
     - scan chains: bits 3 to 0 are the top's own, bits 4s+3 to 4s those of ``u_slice<s>``
   * - ``fe_valid_i``
     - in
     - 1
     - west
     - a word is presented in this cycle
   * - ``fe_tag_i``
     - in
     - 2
     - west
     - kind of word: 0 data, 1 pilot, 2 frame start, 3 configuration
   * - ``fe_sample_i``
     - in
     - 64
     - west
     - four T/2-spaced complex samples, or a configuration word
   * - ``fe_agc_valid_o``
     - out
     - 1
     - west
     - the AGC level was updated
   * - ``fe_agc_level_o``
     - out
     - 10
     - west
     - AGC level, unsigned
   * - ``fe_timing_valid_o``
     - out
     - 1
     - west
     - a timing error is presented
   * - ``fe_timing_error_o``
     - out
     - 12
     - west
     - Gardner timing error, signed
   * - ``sym_valid_o``
     - out
     - 1
     - east
     - a symbol pair or a status word is presented
   * - ``sym_tag_o``
     - out
     - 2
     - east
     - 0 data, 1 pilot, 2 frame start, 3 status
   * - ``sym_data_o``
     - out
     - 40
     - east
     - two equalized and derotated symbols, or a status word

There is no back-pressure. A word is accepted in every cycle in which
``fe_valid_i`` is 1 and ``rst_n`` is 1, and the output side must take one word
in every cycle.

Sample words
~~~~~~~~~~~~

A word with ``fe_tag_i`` of 0, 1 or 2 is a sample word. It carries the
samples x[4n] to x[4n+3] of the received stream, oldest first, at two samples
per symbol. Samples 0 and 2 are the on-time samples of symbols 2n and 2n+1.

.. list-table::
   :header-rows: 1

   * - Bits of ``fe_sample_i``
     - Content
   * - 16k+7 to 16k
     - in-phase part of sample k, signed, 7 fractional bits
   * - 16k+15 to 16k+8
     - quadrature part of sample k, signed, 7 fractional bits

The tag of a sample word applies to both of its symbols. A pilot word carries
two pilot symbols, which are the inner-ring point at 45 degrees. A frame-start
word carries the first two symbols of a frame, which are otherwise handled as
data. The tag leaves on the output word that carries the same two symbols.

Configuration words and packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word with ``fe_valid_i`` at 1 and ``fe_tag_i`` of 3 is a configuration word.
It writes one register:

.. list-table::
   :header-rows: 1

   * - Bits of ``fe_sample_i``
     - Content
   * - 3 to 0
     - register address
   * - 7 to 4
     - ignored
   * - 39 to 8
     - register value
   * - 63 to 40
     - ignored

A configuration packet is a run of configuration words, which bubbles may
interrupt, ended by the next sample word. The fields that a packet writes are
held as pending. They take effect from the first symbols of that next sample
word on, except ``frequency``, ``delay``, ``point_threshold`` and
``lock_count``, so the sample words received before the packet are handled
with the old values and those after it with the new ones. Each unit loads its
fields when that word reaches it, and the first slot of those four fields is
given in the Jaluit-EQ design specification (Configuration timing).

A packet is in flight from the sample word that ends it until the slices have
loaded its fields, which is three sample words (``TAG_LINE_WORDS``, 3 at
``TAPS`` = 2) and a fixed number of cycles later (doc/spec.rst). A configuration word that arrives while a packet is in
flight is rejected. It writes nothing and its status word has the ``busy``
flag set. To avoid this, send the next packet at least 17 cycles after the
third sample word that follows the one that ended the previous packet.

Two writes to one register in one packet are both carried out in order, so the
second value takes effect. A word with an unknown address or an illegal value
writes nothing and has the ``illegal`` flag set in its status word. The other
words of the same packet are not affected.

A configuration word never enters the filter. Its cycle is a hold cycle, in
which the sample delay chain keeps its contents, and its output slot carries
its status word. A cycle with ``fe_valid_i`` at 0 (a bubble) is also a hold
cycle, and its output slot leaves with ``sym_valid_o`` at 0. Every input
symbol therefore leaves on the output exactly once and in order, and a packet
of P words costs exactly P output slots. No coefficient is updated from a hold
slot and the phase estimator does not advance on it.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Field
     - Reset
     - Legal values
   * - 0
     - CONTROL
     - 0
     - ``modulation``: 0 for 32APSK (4+12+16), 1 for 64APSK (4+12+20+28)
     - 0
     - all
   * -
     -
     - 2 to 1
     - ``adaptation``: 0 automatic, 1 constant modulus, 2 radius-directed, 3 decision-directed
     - 0
     - all
   * -
     -
     - 3
     - ``update_enable``: coefficients adapt
     - 1
     - all
   * -
     -
     - 4
     - ``coefficient_clear``: reload the reset coefficients and restart automatic adaptation
     - 0
     - all
   * -
     -
     - 5
     - ``phase_tracking``: the pilot-aided estimator updates phase and frequency
     - 1
     - all
   * - 1
     - STEP
     - 3 to 0
     - ``step``: the coefficient step is 2 to the power -(step+5)
     - 4
     - all
   * -
     -
     - 6 to 4
     - ``cma_shift``: right shift of the constant-modulus error
     - 0
     - all
   * -
     -
     - 10 to 8
     - ``rde_shift``: right shift of the radius-directed error
     - 1
     - all
   * -
     -
     - 14 to 12
     - ``dd_shift``: right shift of the decision-directed error
     - 1
     - all
   * - 2
     - RADII_LOW
     - 9 to 0, 19 to 10, 29 to 20
     - ring radii R0, R1, R2, unsigned, 8 fractional bits
     - 46, 131, 243
     - all
   * - 3
     - RADII_HIGH
     - 9 to 0
     - ring radius R3 (64APSK only)
     - 0
     - all
   * -
     -
     - 19 to 10
     - ``cma_radius``: constant-modulus radius Rc
     - 226
     - all
   * - 4
     - DELAY
     - 5 to 0
     - ``delay``: cycles between the write and the read of the sample store
     - 12
     - 1 to 31
   * - 5
     - PHASE
     - 3 to 0
     - ``phase_gain``: phase correction is the error times 2 to the power -phase_gain
     - 5
     - all
   * -
     -
     - 7 to 4
     - ``frequency_gain``: frequency correction is the error times 2 to the power -frequency_gain
     - 13
     - all
   * - 6
     - FREQUENCY
     - 19 to 0
     - ``frequency``: a write loads the phase step per symbol, signed, in units of 2 pi / 2^20
     - 0
     - all
   * - 7
     - LOCK
     - 7 to 0
     - ``lock_count``: good errors in a block of 256 that advance the automatic adaptation
     - 192
     - all
   * -
     -
     - 19 to 8
     - ``ring_threshold``: largest ring error counted as good
     - 128
     - all
   * -
     -
     - 31 to 20
     - ``point_threshold``: largest decision error counted as good
     - 48
     - all
   * - 8
     - AGC
     - 17 to 0
     - ``agc_target``: input power target per word, unsigned, 14 fractional bits
     - 16384
     - all
   * -
     -
     - 21 to 18
     - ``agc_shift``: AGC loop shift
     - 8
     - all

Bits of a register that no field uses are ignored when written and read back as
0. Addresses 9 to 15 are illegal. A ``delay`` other than 12 is legal but pairs
each error with the window of another slot, which only a design with another
loop latency can use.

``coefficient_clear`` and ``frequency`` are commands. A packet whose last
CONTROL value has ``coefficient_clear`` at 1 clears every coefficient when it
takes effect, and a write of FREQUENCY loads the phase step once. Neither
repeats in a later packet unless written again.

Status word
~~~~~~~~~~~

The output slot of a configuration word carries its status word with
``sym_valid_o`` at 1 and ``sym_tag_o`` at 3. This holds from the first cycle
after reset, also while symbol outputs are still invalid after reset.

.. list-table::
   :header-rows: 1

   * - Bits of ``sym_data_o``
     - Content
   * - 31 to 0
     - value of the addressed register in the pending set after this word (0 for an illegal address). After
       a packet that sets ``coefficient_clear``, a busy word reads the bit as 1 if it is decoded before the
       edge that registers the marked slot in stage 13, and as 0 if it is decoded at that edge or later.
   * - 35 to 32
     - address of the configuration word
   * - 36
     - ``illegal``: unknown address or illegal value, nothing written
   * - 37
     - ``busy``: rejected because a packet was in flight, nothing written
   * - 39 to 38
     - adaptation state in use before the edge at which the status word leaves: 1 constant modulus, 2 radius-directed, 3 decision-directed

Symbol words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``sym_data_o``
     - Content
   * - 9 to 0
     - in-phase part of symbol 2m, signed, 8 fractional bits
   * - 19 to 10
     - quadrature part of symbol 2m
   * - 29 to 20
     - in-phase part of symbol 2m+1
   * - 39 to 30
     - quadrature part of symbol 2m+1

After reset, ``sym_valid_o`` stays at 0 in symbol slots until five sample
words have been accepted, because the filter span holds words from before
reset until then. The symbols of the first sample word after reset are
therefore never delivered, and those of every later word are. Status words
are not masked. In a slot with ``sym_valid_o``
at 0, ``sym_tag_o`` and ``sym_data_o`` are 0.

Front-end feedback
~~~~~~~~~~~~~~~~~~

Outside reset, ``fe_agc_level_o`` shows the AGC level and ``fe_agc_valid_o``
is 1 for one cycle each time a sample word has updated it. ``fe_timing_error_o``
carries the Gardner error of one sample word, with ``fe_timing_valid_o`` at 1,
for every sample word that has a sample word before it since reset. It is 0
otherwise. The AGC level rises while the input power is below
``agc_target``. The design assumes no gain law. The front end chooses how it
turns the level into a gain, and ``agc_shift`` sets the loop gain together
with that law.

Both feedbacks of a sample word leave in the same cycle, four cycles after the
cycle in which the word is presented: a word presented in cycle n (taken by
the input register at the edge that ends cycle n) updates
``fe_agc_valid_o``/``fe_agc_level_o`` and ``fe_timing_valid_o``/``fe_timing_error_o``
at the third edge after that one, so they can be read in cycle n + 4. The
timing-error detector is pipelined in three register stages (differences,
products, scaled sum) and keeps this latency.

Reset
-----

``rst_n`` at 0 on one rising edge of ``clk`` resets the whole design, so the
minimum reset length is one cycle. Every clock gate passes the clock while
``rst_n`` is 0, so registers behind a closed gate are reset too. During reset
no word is accepted, every output valid is 0, and ``fe_agc_level_o``,
``sym_tag_o`` and ``sym_data_o`` are 0 from the first edge in reset. The word
presented in the first cycle with ``rst_n`` at 1 is accepted.

Reset loads every register of the table above with its reset value, clears
pending and in-flight configuration, loads the reset coefficients, sets the
phase and phase step to 0, the AGC level to 512 and the adaptation to constant
modulus. The sample store is not cleared. A slice takes its first error at
the 33rd edge after the last edge with ``rst_n`` at 0, so that every store
word it can read was written after reset.

Order where requests meet
-------------------------

Where two requests can meet on one register, store address or output slot,
the table gives the outcome and the bench run that shows it. Each run is
compared with the reference model cycle by cycle (Jaluit-EQ verification).

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Meeting
     - Outcome
     - Run
   * - Configuration word while a packet is in flight, up to and including the
       edge that registers the marked slot in stage 13
     - Rejected. Nothing is written and the status word has ``busy`` set.
     - ``busy_packets``
   * - Configuration word between sample words
     - The word takes a hold slot with its status word. No sample is lost, and
       the new values apply from the next sample word, except the four
       fields named in Configuration words and packets.
     - ``config_fields``, ``bubbles_packets``
   * - Status word and symbols for one output slot
     - They never share a slot. The configuration word's hold slot carries its
       status word, which therefore leaves ahead of the symbols of the three
       sample words received before it. Those symbols leave, in order, in the
       slots of the sample words that follow.
     - ``bubbles_packets``, ``busy_packets``
   * - Packet as the first word after reset
     - Accepted. Its fields are written over the reset values and apply from
       the next sample word as after any packet, and its status words leave at
       the normal latency.
     - ``reset_short``, ``reset_random``, ``acquire64``
   * - Reset during a packet
     - The words decoded before the reset edge are lost with their status
       words. The words after it form a packet of their own, written over the
       reset values.
     - ``reset_short``
   * - Reset while a packet waits for its sample word or is in flight
     - The packet is lost. Every field returns to its reset value and the next
       packet is not ``busy``.
     - ``reset_mid``, ``reset_short``
   * - ``rst_n`` at 0 with a word presented
     - The word is dropped. It leaves no status word, no AGC update and no
       symbols.
     - ``reset_mid``, ``reset_short``
   * - Word presented in the cycle before the reset edge
     - Lost, because it is still in the input register at the reset edge. Its
       status word or symbols never leave.
     - ``reset_short``
   * - Sample store write (port A) and read (port B) on one address
     - Cannot occur. Port B reads ``delay`` addresses below the address that
       port A writes in the same cycle, and only delays 1 to 31 reach the
       slices. A delay of 0 or 32 to 63 is flagged ``illegal`` and leaves the
       delay in force.
     - ``store_delays`` (every legal delay), ``config_fields`` (illegal delays)
   * - Coefficient clear and coefficient update in the same cycle
     - The clear wins and that update is dropped. Later updates apply to the
       cleared coefficients.
     - ``clear_acquire``, ``config_fields``
   * - Frequency write and a pilot correction in the same cycle
     - The written frequency is loaded and that frequency correction is
       dropped, while the phase correction still applies.
     - ``frequency_pilot``

Partition ports (tap_slice)
---------------------------

The four slices are identical and differ only in ``slice_index``, which the top
ties to 0 to 3. Every output leaves from a register and every input except
``cfg_hold_i``, ``err_lane_i`` and ``rst_n`` enters a register. ``err_lane_i``
selects the store's read data through one multiplexer ahead of its register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronous reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the slice's own scan chains
   * - ``slice_index``
     - in
     - 2
     - position of the slice in the filter, static
   * - ``chain_lane_i``, ``chain_sample_i``
     - in
     - 1, 64
     - sample word and its lane bit from the previous slice (or the top)
   * - ``chain_lane_o``, ``chain_sample_o``
     - out
     - 1, 64
     - the slice's newest word, to the next slice
   * - ``psum_real0_o``, ``psum_imag0_o``
     - out
     - 15, 15
     - partial sum of lane 0, signed, 10 fractional bits
   * - ``psum_real1_o``, ``psum_imag1_o``
     - out
     - 15, 15
     - partial sum of lane 1
   * - ``err_valid_i``
     - in
     - 1
     - the error is valid
   * - ``err_lane_i``
     - in
     - 1
     - the error's lane: the lane of the slot's symbol that the error belongs to, which selects the error lane's samples of the stored word as the store's read data register takes them, at the same edge as the error (doc/spec.rst, Sample store)
   * - ``err_real_i``, ``err_imag_i``
     - in
     - 12, 12
     - derotated error, signed, 8 fractional bits
   * - ``cfg_hold_i``
     - in
     - 1
     - hold cycle: chain and history keep their contents at the next edge
   * - ``cfg_load_i``
     - in
     - 1
     - load the configuration fields below at the next edge
   * - ``cfg_update_en_i``, ``cfg_clear_i``
     - in
     - 1, 1
     - ``update_enable`` and ``coefficient_clear``
   * - ``cfg_step_i``, ``cfg_delay_i``
     - in
     - 4, 5
     - ``step`` and ``delay``
