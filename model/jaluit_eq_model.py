# Jaluit-EQ reference model

import random

SLICES = 4
TAPS = 2
WORD_SAMPLES = 4
LANE_SAMPLES = 2

# Filter geometry, derived from TAPS as in rtl/jaluit_pkg.sv (doc/spec.rst, Filter).
# The main tap, 4 * round(TAPS / 2), holds the reset spike.
MAIN_TAP = WORD_SAMPLES * ((TAPS + 1) // 2)
# Slice s takes its window (TAPS + 2 samples, both lanes) s * (WORD_SAMPLES - TAPS) samples newer in its own history
# than slice 0. Slice 0's lane 0, tap 0 sample sits WINDOW_DEPTH_WORDS whole words below its newest word, the least
# that keeps the window of the last slice inside that slice's history.
WINDOW_STEP = WORD_SAMPLES - TAPS
WINDOW_DEPTH_WORDS = ((SLICES - 1) * WINDOW_STEP + LANE_SAMPLES) // WORD_SAMPLES
WINDOW_OFFSET = -WORD_SAMPLES * WINDOW_DEPTH_WORDS
# Words of history that hold slice 0's oldest window sample
HISTORY_WORDS = WINDOW_DEPTH_WORDS + 1 + (TAPS - 1 + WORD_SAMPLES - 1) // WORD_SAMPLES
# The output carries the symbols of word a - TAG_LINE_WORDS while slice 0 holds word a
TAG_LINE_WORDS = MAIN_TAP // WORD_SAMPLES + WINDOW_DEPTH_WORDS
# The filter span reaches back to word a - WINDOW_DEPTH_WORDS - TAPS
VALID_WORDS = WINDOW_DEPTH_WORDS + TAPS + 1
STORE_DEPTH = 32
FILL_CYCLES = 32

TAG_PILOT = 1
TAG_CONFIG = 3

BUBBLE = 0
CONFIG = 1
SYMBOL = 2

STATE_CMA = 1
STATE_RDE = 2
STATE_DD = 3

RESET_FIELDS = {
    "modulation": 0,
    "adaptation": 0,
    "update_enable": 1,
    "phase_tracking": 1,
    "step": 4,
    "cma_shift": 0,
    "rde_shift": 1,
    "dd_shift": 1,
    "radius": (46, 131, 243, 0),
    "cma_radius": 226,
    "delay": 12,
    "phase_gain": 5,
    "frequency_gain": 13,
    "frequency": 0,
    "lock_count": 192,
    "ring_threshold": 128,
    "point_threshold": 48,
    "agc_target": 16384,
    "agc_shift": 8,
}

RING_POINTS = ((4, 12, 16), (4, 12, 20, 28))
RING_STEP = {4: 4096, 12: 1365, 16: 1024, 20: 819, 28: 585}
ARCTANGENT = (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5)
# Iterations of the pilot vectoring of the other lane, two in stage 5 and three in stage 6
PILOT_ITERATIONS = 5
# Angle of the pilot point, 45 degrees in units of 2 pi / 1024
PILOT_ANGLE = 128
QUARTER_SINE = (
    0, 6, 13, 19, 25, 31, 38, 44, 50, 56, 62, 68, 74, 80, 86, 92, 98,
    104, 109, 115, 121, 126, 132, 137, 142, 147, 152, 157, 162, 167,
    172, 177, 181, 185, 190, 194, 198, 202, 206, 209, 213, 216, 220,
    223, 226, 229, 231, 234, 237, 239, 241, 243, 245, 247, 248, 250,
    251, 252, 253, 254, 255, 255, 256, 256, 256,
)

LEVEL_MAX = (1 << 20) - 1
LEVEL_RESET = 1 << 19
PHASE_MASK = (1 << 20) - 1


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def round_gain(value, bits):
    return round_shift(value, bits) if bits else value


def sine(index):
    index %= 256
    quadrant = index >> 6
    offset = index & 63
    if quadrant == 0:
        return QUARTER_SINE[offset]
    if quadrant == 1:
        return QUARTER_SINE[64 - offset]
    if quadrant == 2:
        return -QUARTER_SINE[offset]
    return -QUARTER_SINE[64 - offset]


def cosine(index):
    return sine(index + 64)


def phase_index(phase):
    return ((phase + 2048) >> 12) % 256


def unpack_word(word, count=4):
    return [(signed(word >> (16 * k), 8), signed(word >> (16 * k + 8), 8)) for k in range(count)]


def pack_samples(samples):
    word = 0
    for k, (real, imag) in enumerate(samples):
        word |= (unsigned(real, 8) | unsigned(imag, 8) << 8) << (16 * k)
    return word


def history_sample(history, offset):
    return history[(WORD_SAMPLES - 1 - offset) // WORD_SAMPLES][offset % WORD_SAMPLES]


def window_offset(index, lane, tap):
    return WINDOW_OFFSET + WINDOW_STEP * index + LANE_SAMPLES * lane - tap


def vector_start(real, imag):
    if real < 0:
        return -real, -imag, 8192
    return real, imag, 0


def vector_iterations(vector, first, last):
    real, imag, angle = vector
    for i in range(first, last):
        if imag >= 0:
            real, imag, angle = real + (imag >> i), imag - (real >> i), angle + ARCTANGENT[i]
        else:
            real, imag, angle = real - (imag >> i), imag + (real >> i), angle - ARCTANGENT[i]
        real = signed(real, 15)
        imag = signed(imag, 15)
        angle %= 16384
    return real, imag, angle


def vector_angle(accumulated, index):
    return ((accumulated + 8 - 64 * index) >> 4) % 1024


def lane_error(angle):
    return ((angle - PILOT_ANGLE + 512) % 1024) - 512


def pilot_start(real, imag):
    # Turn by -45 degrees onto the pilot's axis, exactly and with a gain of sqrt(2)
    return real + imag, imag - real, 0


# Truncate the pilot angle rather than round it
# The floors of the short vectoring already bias its angle upwards by about half a unit, which the
# truncation takes back.
def pilot_error(accumulated):
    return signed(accumulated >> 4, 10)


# Halve the sum of both lanes' errors, rounding half to even so that the mean has no bias
def pilot_mean(error_lane, other_lane):
    total = error_lane + other_lane
    return (total + ((total >> 1) & 1)) >> 1


def register_image(fields, clear, address):
    if address == 0:
        return (fields["modulation"] | fields["adaptation"] << 1 | fields["update_enable"] << 3
                | clear << 4 | fields["phase_tracking"] << 5)
    if address == 1:
        return fields["step"] | fields["cma_shift"] << 4 | fields["rde_shift"] << 8 | fields["dd_shift"] << 12
    if address == 2:
        radius = fields["radius"]
        return radius[0] | radius[1] << 10 | radius[2] << 20
    if address == 3:
        return fields["radius"][3] | fields["cma_radius"] << 10
    if address == 4:
        return fields["delay"]
    if address == 5:
        return fields["phase_gain"] | fields["frequency_gain"] << 4
    if address == 6:
        return fields["frequency"]
    if address == 7:
        return fields["lock_count"] | fields["ring_threshold"] << 8 | fields["point_threshold"] << 20
    if address == 8:
        return fields["agc_target"] | fields["agc_shift"] << 18
    return 0


def write_register(fields, address, value):
    fields = dict(fields)
    if address == 0:
        fields["modulation"] = value & 1
        fields["adaptation"] = value >> 1 & 3
        fields["update_enable"] = value >> 3 & 1
        fields["phase_tracking"] = value >> 5 & 1
    elif address == 1:
        fields["step"] = value & 15
        fields["cma_shift"] = value >> 4 & 7
        fields["rde_shift"] = value >> 8 & 7
        fields["dd_shift"] = value >> 12 & 7
    elif address == 2:
        fields["radius"] = (value & 1023, value >> 10 & 1023, value >> 20 & 1023, fields["radius"][3])
    elif address == 3:
        radius = fields["radius"]
        fields["radius"] = (radius[0], radius[1], radius[2], value & 1023)
        fields["cma_radius"] = value >> 10 & 1023
    elif address == 4:
        fields["delay"] = value & 63
    elif address == 5:
        fields["phase_gain"] = value & 15
        fields["frequency_gain"] = value >> 4 & 15
    elif address == 6:
        fields["frequency"] = value & PHASE_MASK
    elif address == 7:
        fields["lock_count"] = value & 255
        fields["ring_threshold"] = value >> 8 & 4095
        fields["point_threshold"] = value >> 20 & 4095
    elif address == 8:
        fields["agc_target"] = value & 0x3FFFF
        fields["agc_shift"] = value >> 18 & 15
    return fields


def legal_write(address, value):
    if address > 8:
        return False
    if address == 4:
        return 1 <= (value & 63) <= 31
    return True


def reset_accumulators(index):
    accumulators = [(0, 0)] * TAPS
    if index == MAIN_TAP // TAPS:
        accumulators[MAIN_TAP % TAPS] = (256 << 12, 0)
    return accumulators


class Registers:
    def copy(self):
        registers = Registers()
        registers.__dict__ = dict(self.__dict__)
        return registers


class TapSlice:
    def __init__(self, index, rng):
        self.index = index
        self.rng = rng
        self.registers = self.arbitrary_state()

    def arbitrary_state(self):
        rng = self.rng

        def value(width):
            return signed(rng.getrandbits(width), width)

        def pair(width):
            return value(width), value(width)

        def word():
            return unpack_word(rng.getrandbits(64))

        registers = Registers()
        registers.history = [word() for _ in range(HISTORY_WORDS)]
        registers.lane = rng.getrandbits(1)
        registers.products = [[pair(19) for _ in range(TAPS)] for _ in range(2)]
        registers.write_data = rng.getrandbits(64)
        registers.partial = [pair(15) for _ in range(2)]
        registers.accumulators = [pair(22) for _ in range(TAPS)]
        registers.store = [rng.getrandbits(64) for _ in range(STORE_DEPTH)]
        registers.store_output = rng.getrandbits(64)
        registers.read_data = rng.getrandbits(16 * TAPS)
        registers.write_address = rng.getrandbits(5)
        registers.read_address = rng.getrandbits(5)
        registers.fill = rng.getrandbits(6) % (FILL_CYCLES + 1)
        registers.step = rng.getrandbits(4)
        registers.update_enable = rng.getrandbits(1)
        registers.delay = rng.getrandbits(5)
        registers.error = pair(12)
        registers.error_valid = rng.getrandbits(1)
        registers.error_step = rng.getrandbits(4)
        registers.error_clear = rng.getrandbits(1)
        registers.gradient = [pair(21) for _ in range(TAPS)]
        registers.gradient_valid = rng.getrandbits(1)
        registers.gradient_step = rng.getrandbits(4)
        registers.gradient_clear = rng.getrandbits(1)
        registers.shifted = [pair(21) for _ in range(TAPS)]
        registers.shifted_valid = rng.getrandbits(1)
        registers.shifted_clear = rng.getrandbits(1)
        return registers

    def advance(self, reset, hold, chain_samples, chain_lane, broadcast, config, clear):
        old = self.registers
        new = old.copy()
        index = self.index

        # Shift chain and history
        if not hold:
            new.history = [chain_samples] + old.history[:-1]
            new.lane = chain_lane

        # Register products and store window
        coefficients = [(real >> 12, imag >> 12) for real, imag in old.accumulators]
        products = []
        for lane in (0, 1):
            row = []
            for tap in range(TAPS):
                sample_real, sample_imag = history_sample(old.history, window_offset(index, lane, tap))
                coefficient_real, coefficient_imag = coefficients[tap]
                row.append((coefficient_real * sample_real - coefficient_imag * sample_imag,
                            coefficient_real * sample_imag + coefficient_imag * sample_real))
            products.append(row)
        new.products = products
        # Store the whole window of both lanes, oldest sample first
        window = [history_sample(old.history, window_offset(index, 0, TAPS - 1) + k) for k in range(TAPS + 2)]
        new.write_data = pack_samples(window)

        # Sum partial products
        new.partial = [(signed(sum(real for real, _ in row) >> 5, 15),
                        signed(sum(imag for _, imag in row) >> 5, 15)) for row in old.products]

        # Access sample store
        store = list(old.store)
        store[old.write_address] = old.write_data
        new.store = store
        new.store_output = old.store[old.read_address]
        error, error_valid, load, error_lane = broadcast
        # Register the error lane's samples, window samples 2L to 2L + TAPS - 1
        new.read_data = old.store_output >> (16 * LANE_SAMPLES * error_lane) & ((1 << 16 * TAPS) - 1)
        new.write_address = (old.write_address + 1) % STORE_DEPTH
        new.read_address = (new.write_address - old.delay) % STORE_DEPTH
        new.fill = min(old.fill + 1, FILL_CYCLES)

        # Register error and configuration
        update_enable = config["update_enable"] if load else old.update_enable
        new.error = error
        new.error_valid = int(error_valid and update_enable and old.fill == FILL_CYCLES)
        new.error_step = config["step"] if load else old.step
        new.error_clear = int(load and clear)
        if load:
            new.update_enable = config["update_enable"]
            new.step = config["step"]
            new.delay = config["delay"] & (STORE_DEPTH - 1)

        # Multiply error by conjugate window
        # Tap j takes lane sample TAPS - 1 - j
        error_real, error_imag = old.error
        window = unpack_word(old.read_data, TAPS)
        samples = [window[TAPS - 1 - tap] for tap in range(TAPS)]
        new.gradient = [(error_real * sample_real + error_imag * sample_imag,
                         error_imag * sample_real - error_real * sample_imag)
                        for sample_real, sample_imag in samples]
        new.gradient_valid = old.error_valid
        new.gradient_step = old.error_step
        new.gradient_clear = old.error_clear

        # Shift gradient by step
        new.shifted = [(real >> old.gradient_step, imag >> old.gradient_step) for real, imag in old.gradient]
        new.shifted_valid = old.gradient_valid
        new.shifted_clear = old.gradient_clear

        # Accumulate coefficients
        if old.shifted_clear:
            new.accumulators = reset_accumulators(index)
        elif old.shifted_valid:
            new.accumulators = [(saturate(real - shifted_real, 22), saturate(imag - shifted_imag, 22))
                                for (real, imag), (shifted_real, shifted_imag)
                                in zip(old.accumulators, old.shifted)]

        if reset:
            new.history = [[(0, 0)] * WORD_SAMPLES for _ in range(HISTORY_WORDS)]
            new.write_data = 0
            new.accumulators = reset_accumulators(index)
            new.write_address = 0
            new.fill = 0
            new.step = RESET_FIELDS["step"]
            new.update_enable = RESET_FIELDS["update_enable"]
            new.delay = RESET_FIELDS["delay"]
            new.error_valid = 0
            new.error_clear = 0
            new.gradient_valid = 0
            new.gradient_clear = 0
            new.shifted_valid = 0
            new.shifted_clear = 0
        return new


class Slot:
    __slots__ = ("kind", "valid", "tag", "lane", "marker", "status")

    def __init__(self, kind=BUBBLE, valid=0, tag=0, lane=0, marker=0, status=0):
        self.kind = kind
        self.valid = valid
        self.tag = tag
        self.lane = lane
        self.marker = marker
        self.status = status

    @property
    def symbol_valid(self):
        return self.kind == SYMBOL and self.valid


class JaluitEqModel:
    def __init__(self, seed=None):
        self.rng = random.Random(seed)
        self.slices = [TapSlice(index, self.rng) for index in range(SLICES)]
        self.registers = self.arbitrary_state()

    def arbitrary_state(self):
        rng = self.rng

        def value(width):
            return signed(rng.getrandbits(width), width)

        def pair(width):
            return value(width), value(width)

        def bit():
            return rng.getrandbits(1)

        def fields():
            return {
                "modulation": bit(), "adaptation": rng.getrandbits(2), "update_enable": bit(),
                "phase_tracking": bit(), "step": rng.getrandbits(4), "cma_shift": rng.getrandbits(3),
                "rde_shift": rng.getrandbits(3), "dd_shift": rng.getrandbits(3),
                "radius": tuple(rng.getrandbits(10) for _ in range(4)), "cma_radius": rng.getrandbits(10),
                "delay": rng.getrandbits(6), "phase_gain": rng.getrandbits(4),
                "frequency_gain": rng.getrandbits(4), "frequency": rng.getrandbits(20),
                "lock_count": rng.getrandbits(8), "ring_threshold": rng.getrandbits(12),
                "point_threshold": rng.getrandbits(12), "agc_target": rng.getrandbits(18),
                "agc_shift": rng.getrandbits(4),
            }

        def slot():
            return Slot(rng.choice((BUBBLE, CONFIG, SYMBOL)), bit(), rng.getrandbits(2), bit(), bit(),
                        rng.getrandbits(38))

        registers = Registers()
        registers.input_valid = bit()
        registers.input_tag = rng.getrandbits(2)
        registers.input_word = rng.getrandbits(64)
        registers.hold = bit()
        registers.hold_kind = rng.choice((BUBBLE, CONFIG))
        registers.status = rng.getrandbits(38)
        registers.launch_samples = unpack_word(rng.getrandbits(64))
        registers.launch_lane = bit()
        registers.launch_tag = rng.getrandbits(2)
        registers.launch_marker = bit()
        registers.next_lane = bit()
        registers.pending = fields()
        registers.pending_clear = bit()
        registers.pending_frequency = bit()
        registers.dirty = bit()
        registers.in_flight = bit()
        registers.power = rng.getrandbits(18)
        registers.power_valid = bit()
        registers.agc = fields()
        registers.level_step = value(19)
        registers.step_valid = bit()
        registers.level = rng.getrandbits(20)
        registers.previous_samples = unpack_word(rng.getrandbits(64))
        registers.have_previous = bit()
        registers.timing_differences = [(value(9), value(8)) for _ in range(4)]
        registers.timing_differences_valid = bit()
        registers.timing_products = [value(16) for _ in range(4)]
        registers.timing_products_valid = bit()
        registers.fe_agc_valid = bit()
        registers.fe_agc_level = rng.getrandbits(10)
        registers.fe_timing_valid = bit()
        registers.fe_timing_error = rng.getrandbits(12)
        registers.sym_valid = bit()
        registers.sym_tag = rng.getrandbits(2)
        registers.sym_data = rng.getrandbits(40)
        registers.tag_line = [(rng.getrandbits(2), bit(), bit()) for _ in range(TAG_LINE_WORDS + 1)]
        registers.word_count = rng.getrandbits(3)
        registers.slots = [slot() for _ in range(15)]
        registers.pair_a = [pair(16) for _ in range(2)]
        registers.pair_b = [pair(16) for _ in range(2)]
        registers.filter_output = [pair(12) for _ in range(2)]
        registers.lane_phase = [[pair(10) for _ in range(2)] for _ in range(3)]
        registers.rotator_products = [[value(22) for _ in range(4)] for _ in range(2)]
        registers.symbols = [pair(10) for _ in range(2)]
        registers.theta = rng.getrandbits(20)
        registers.omega = rng.getrandbits(20)
        registers.phase = fields()
        registers.pilot_flag = bit()
        registers.epsilon = value(10)
        registers.pilot_vector = [(value(12), value(12), rng.getrandbits(14)) for _ in range(2)]
        registers.error_phase = [pair(10) for _ in range(6)]
        registers.lane_index = [rng.getrandbits(8) for _ in range(2)]
        registers.error_index = [rng.getrandbits(8) for _ in range(3)]
        registers.squares = (rng.getrandbits(23), rng.getrandbits(23))
        registers.vector = [(value(15), value(15), rng.getrandbits(14)) for _ in range(3)]
        registers.error_symbol = [pair(10) for _ in range(5)]
        registers.magnitude = [rng.getrandbits(20) for _ in range(3)]
        registers.slicer = fields()
        registers.auto_state = rng.choice((STATE_CMA, STATE_RDE, STATE_DD))
        registers.block_count = rng.getrandbits(8)
        registers.good_count = rng.getrandbits(9)
        registers.ring = [{"points": rng.choice((4, 12, 16, 20, 28)), "radius": rng.getrandbits(10),
                           "square": rng.getrandbits(20), "state": rng.choice((1, 2, 3)),
                           "shift": rng.getrandbits(3), "good_ring": bit()} for _ in range(5)]
        registers.angle = rng.getrandbits(10)
        registers.point_angle = rng.getrandbits(8)
        registers.magnitude_error = value(12)
        registers.point_vector = pair(10)
        registers.decision = pair(20)
        registers.blind_product = pair(22)
        registers.blind_product_late = pair(22)
        registers.error = pair(12)
        registers.good_point = bit()
        registers.derotator_products = [value(22) for _ in range(4)]
        registers.broadcast = pair(12)
        registers.broadcast_valid = bit()
        registers.broadcast_load = bit()
        registers.broadcast_lane = bit()
        return registers

    def step(self, rst_n, fe_valid, fe_tag, fe_sample):
        old = self.registers
        new = old.copy()
        reset = not rst_n

        def slot(stage):
            return old.slots[stage + 2]

        # Register input pins
        new.input_valid = int(bool(fe_valid))
        new.input_tag = fe_tag & 3
        new.input_word = fe_sample & ((1 << 64) - 1)

        # End packet flight at slice load
        if old.broadcast_load:
            new.in_flight = 0
            new.pending_clear = 0
            new.pending_frequency = 0

        # Decode word
        is_sample = old.input_valid and old.input_tag != TAG_CONFIG
        is_config = old.input_valid and old.input_tag == TAG_CONFIG
        new.hold = int(not is_sample)
        new.hold_kind = CONFIG if is_config else BUBBLE
        if is_config:
            address = old.input_word & 15
            value = old.input_word >> 8 & 0xFFFFFFFF
            busy = old.in_flight
            illegal = not legal_write(address, value)
            if not busy:
                new.dirty = 1
                if not illegal:
                    new.pending = write_register(old.pending, address, value)
                    if address == 0:
                        new.pending_clear = value >> 4 & 1
                    if address == 6:
                        new.pending_frequency = 1
            new.status = (register_image(new.pending, new.pending_clear, address) | address << 32
                          | int(illegal) << 36 | int(busy) << 37)
        if is_sample:
            samples = unpack_word(old.input_word)
            new.launch_samples = samples
            new.launch_lane = old.next_lane
            new.next_lane = old.next_lane ^ 1
            new.launch_tag = old.input_tag
            new.launch_marker = old.dirty
            if old.dirty:
                new.dirty = 0
                new.in_flight = 1
                new.agc = old.pending

        # Measure word power
        new.power_valid = int(is_sample)
        if is_sample:
            new.power = sum(real * real + imag * imag for real, imag in samples)

        # Step the AGC level, and show the level of the same edge
        new.step_valid = old.power_valid
        if old.power_valid:
            new.level_step = (old.agc["agc_target"] - old.power) >> old.agc["agc_shift"]
        if old.step_valid:
            new.level = max(0, min(LEVEL_MAX, old.level + old.level_step))
        new.fe_agc_valid = old.step_valid
        new.fe_agc_level = new.level >> 10

        # Detect timing error
        # Pair each on-time difference with the sample midway between its two samples. The
        # differences and midpoint samples are registered first, then the products, then the
        # scaled sum at the output.
        new.timing_differences_valid = int(is_sample and old.have_previous)
        if is_sample:
            previous = old.previous_samples
            new.timing_differences = [
                (samples[0][0] - previous[2][0], previous[3][0]),
                (samples[0][1] - previous[2][1], previous[3][1]),
                (samples[2][0] - samples[0][0], samples[1][0]),
                (samples[2][1] - samples[0][1], samples[1][1]),
            ]
            new.previous_samples = samples
            new.have_previous = 1
        new.timing_products = [difference * midpoint for difference, midpoint in old.timing_differences]
        new.timing_products_valid = old.timing_differences_valid
        new.fe_timing_valid = old.timing_products_valid
        timing_sum = sum(old.timing_products)
        new.fe_timing_error = unsigned(saturate(timing_sum >> 6, 12), 12) if old.timing_products_valid else 0

        # Shift tag line with slice 0
        if old.hold:
            entering = Slot(old.hold_kind, 0, 0, 0, 0, old.status)
        else:
            new.tag_line = [(old.launch_tag, old.launch_lane, old.launch_marker)] + old.tag_line[:TAG_LINE_WORDS]
            new.word_count = min(old.word_count + 1, VALID_WORDS)
            tag, lane, marker = new.tag_line[TAG_LINE_WORDS]
            entering = Slot(SYMBOL, int(new.word_count >= VALID_WORDS), tag, lane, marker, 0)
        new.slots = [entering] + old.slots[:-1]

        # Combine partial sums
        partial = [tap_slice.registers.partial for tap_slice in self.slices]
        new.pair_a = [(partial[0][lane][0] + partial[3][lane][0], partial[0][lane][1] + partial[3][lane][1])
                      for lane in (0, 1)]
        new.pair_b = [(partial[1][lane][0] + partial[2][lane][0], partial[1][lane][1] + partial[2][lane][1])
                      for lane in (0, 1)]
        new.filter_output = [(saturate(a_real + b_real, 12), saturate(a_imag + b_imag, 12))
                             for (a_real, a_imag), (b_real, b_imag) in zip(old.pair_a, old.pair_b)]

        # Advance phase estimator
        lane_phases = (old.theta, (old.theta + old.omega) & PHASE_MASK)
        stage2_phase = [(cosine(phase_index(phase)), sine(phase_index(phase))) for phase in lane_phases]
        new.lane_phase = [stage2_phase] + old.lane_phase[:2]
        new.lane_index = [phase_index(phase) for phase in lane_phases]
        correction_theta = 0
        correction_omega = 0
        if old.pilot_flag and old.phase["phase_tracking"]:
            correction_theta = round_gain(old.epsilon * 1024, old.phase["phase_gain"])
            correction_omega = round_gain(old.epsilon * 1024, old.phase["frequency_gain"])
        advance = 2 * old.omega if slot(1).kind == SYMBOL else 0
        new.theta = (old.theta + advance + correction_theta) & PHASE_MASK
        new.omega = (old.omega + correction_omega) & PHASE_MASK
        if slot(1).marker:
            new.phase = old.pending
            if old.pending_frequency:
                new.omega = old.pending["frequency"]

        # Rotate symbols
        new.rotator_products = [[real * cos, imag * sin, imag * cos, real * sin]
                                for (real, imag), (cos, sin) in zip(old.filter_output, old.lane_phase[0])]
        new.symbols = [(saturate(round_shift(p[0] + p[1], 10), 10), saturate(round_shift(p[2] - p[3], 10), 10))
                       for p in old.rotator_products]

        # Drive symbol output
        output_slot = slot(4)
        if output_slot.kind == CONFIG:
            state = old.slicer["adaptation"] or old.auto_state
            new.sym_valid = 1
            new.sym_tag = TAG_CONFIG
            new.sym_data = output_slot.status | state << 38
        elif output_slot.symbol_valid:
            new.sym_valid = 1
            new.sym_tag = output_slot.tag
            data = 0
            for lane, (real, imag) in enumerate(old.symbols):
                data |= (unsigned(real, 10) | unsigned(imag, 10) << 10) << (20 * lane)
            new.sym_data = data
        else:
            new.sym_valid = 0
            new.sym_tag = 0
            new.sym_data = 0

        # Select error lane of y and start vectoring
        error_lane = slot(2).lane
        filter_real, filter_imag = old.filter_output[error_lane]
        new.error_index = [old.lane_index[error_lane]] + old.error_index[:2]
        new.squares = (filter_real * filter_real, filter_imag * filter_imag)
        new.vector = [vector_iterations(vector_start(filter_real, filter_imag), 0, 2),
                      vector_iterations(old.vector[0], 2, 5),
                      vector_iterations(old.vector[1], 5, 7)]
        new.magnitude = [sum(old.squares) >> 4] + old.magnitude[:2]

        # Carry error lane symbol and phase
        symbol_lane = slot(4).lane
        new.error_symbol = [old.symbols[symbol_lane]] + old.error_symbol[:4]
        new.error_phase = [old.lane_phase[2][symbol_lane]] + old.error_phase[:5]

        # Vector the other lane of z towards the pilot point
        new.pilot_vector = [vector_iterations(pilot_start(*old.symbols[1 - symbol_lane]), 0, 2),
                            vector_iterations(old.pilot_vector[0], 2, PILOT_ITERATIONS)]

        # Load slicer configuration
        if slot(3).marker:
            new.slicer = old.pending

        # Decide ring
        slicer = old.slicer
        magnitude = old.magnitude[0]
        rings = 4 if slicer["modulation"] else 3
        radius = slicer["radius"][:rings]
        ring = sum(1 for i in range(rings - 1) if 4 * magnitude >= (radius[i] + radius[i + 1]) ** 2)
        ring_radius = radius[ring]
        state = slicer["adaptation"] or old.auto_state
        shift = {STATE_CMA: slicer["cma_shift"], STATE_RDE: slicer["rde_shift"], STATE_DD: slicer["dd_shift"]}[state]
        square = slicer["cma_radius"] ** 2 if state == STATE_CMA else ring_radius ** 2
        good_ring = int(abs(magnitude - ring_radius ** 2) >> 6 <= slicer["ring_threshold"])
        new.ring = [{"points": RING_POINTS[slicer["modulation"]][ring], "radius": ring_radius, "square": square,
                     "state": state, "shift": shift, "good_ring": good_ring}] + old.ring[:4]

        # Finish angle of z
        _, _, accumulated = vector_iterations(old.vector[2], 7, 10)
        new.angle = vector_angle(accumulated, old.error_index[2])

        # Decide point
        ring_stage6 = old.ring[1]
        points = ring_stage6["points"]
        point = (old.angle * points) >> 10
        new.point_angle = (((2 * point + 1) * RING_STEP[points] + 64) >> 7) % 256
        new.magnitude_error = saturate((old.magnitude[2] - ring_stage6["square"]) >> 6, 12)
        # Average the pilot phase errors of both lanes
        new.epsilon = pilot_mean(lane_error(old.angle), pilot_error(old.pilot_vector[1][2]))
        new.pilot_flag = int(slot(6).symbol_valid and slot(6).tag == TAG_PILOT)

        # Look up decided point and form blind product
        symbol_real, symbol_imag = old.error_symbol[2]
        new.point_vector = (cosine(old.point_angle), sine(old.point_angle))
        new.blind_product = (symbol_real * old.magnitude_error, symbol_imag * old.magnitude_error)

        # Scale decided point by its radius
        ring_stage8 = old.ring[3]
        new.decision = (ring_stage8["radius"] * old.point_vector[0], ring_stage8["radius"] * old.point_vector[1])
        new.blind_product_late = old.blind_product

        # Scale error
        ring_stage9 = old.ring[4]
        symbol_real, symbol_imag = old.error_symbol[4]
        difference = (symbol_real - round_shift(old.decision[0], 8), symbol_imag - round_shift(old.decision[1], 8))
        if ring_stage9["state"] == STATE_DD:
            raw = difference
        else:
            raw = (old.blind_product_late[0] >> 10, old.blind_product_late[1] >> 10)
        error_shift = ring_stage9["shift"]
        new.error = (saturate(raw[0] >> error_shift, 12), saturate(raw[1] >> error_shift, 12))
        good_point = int(abs(difference[0]) + abs(difference[1]) <= slicer["point_threshold"])
        new.good_point = good_point

        # Count good errors
        counted = slot(9).symbol_valid and ring_stage9["state"] in (STATE_CMA, STATE_RDE)
        if counted and not slicer["adaptation"]:
            good = ring_stage9["good_ring"] if ring_stage9["state"] == STATE_CMA else good_point
            good_count = old.good_count + good
            if old.block_count == 255:
                if good_count >= slicer["lock_count"] and old.auto_state != STATE_DD:
                    new.auto_state = old.auto_state + 1
                new.block_count = 0
                new.good_count = 0
            else:
                new.block_count = old.block_count + 1
                new.good_count = good_count
        if slot(3).marker and old.pending_clear:
            new.auto_state = STATE_CMA
            new.block_count = 0
            new.good_count = 0

        # Derotate error
        cos, sin = old.error_phase[5]
        error_real, error_imag = old.error
        new.derotator_products = [error_real * cos, error_imag * sin, error_imag * cos, error_real * sin]
        products = old.derotator_products
        new.broadcast = (saturate(round_shift(products[0] - products[1], 8), 12),
                         saturate(round_shift(products[2] + products[3], 8), 12))
        new.broadcast_valid = int(slot(11).symbol_valid)
        new.broadcast_load = slot(11).marker
        new.broadcast_lane = slot(11).lane

        # Advance slices
        broadcast = (old.broadcast, old.broadcast_valid, old.broadcast_load, old.broadcast_lane)
        chain = [(old.launch_samples, old.launch_lane)]
        chain += [(tap_slice.registers.history[0], tap_slice.registers.lane) for tap_slice in self.slices[:-1]]
        slice_states = [tap_slice.advance(reset, old.hold, samples, lane, broadcast, old.pending, old.pending_clear)
                        for tap_slice, (samples, lane) in zip(self.slices, chain)]

        if reset:
            self.reset(new)
        for tap_slice, state in zip(self.slices, slice_states):
            tap_slice.registers = state
        self.registers = new
        return self.outputs()

    def reset(self, new):
        new.input_valid = 0
        new.hold = 1
        new.hold_kind = BUBBLE
        new.next_lane = 0
        new.pending = RESET_FIELDS
        new.pending_clear = 0
        new.pending_frequency = 0
        new.dirty = 0
        new.in_flight = 0
        new.power_valid = 0
        new.agc = RESET_FIELDS
        new.level = LEVEL_RESET
        new.step_valid = 0
        new.have_previous = 0
        new.timing_differences_valid = 0
        new.timing_products_valid = 0
        new.fe_agc_valid = 0
        new.fe_agc_level = 0
        new.fe_timing_valid = 0
        new.fe_timing_error = 0
        new.sym_valid = 0
        new.sym_tag = 0
        new.sym_data = 0
        new.tag_line = [(tag, lane, 0) for tag, lane, _ in new.tag_line]
        new.word_count = 0
        new.slots = [Slot() for _ in new.slots]
        new.theta = 0
        new.omega = 0
        new.phase = RESET_FIELDS
        new.pilot_flag = 0
        new.slicer = RESET_FIELDS
        new.auto_state = STATE_CMA
        new.block_count = 0
        new.good_count = 0
        new.broadcast_valid = 0
        new.broadcast_load = 0

    def outputs(self):
        registers = self.registers
        return {
            "sym_valid": registers.sym_valid,
            "sym_tag": registers.sym_tag,
            "sym_data": registers.sym_data,
            "fe_agc_valid": registers.fe_agc_valid,
            "fe_agc_level": registers.fe_agc_level,
            "fe_timing_valid": registers.fe_timing_valid,
            "fe_timing_error": registers.fe_timing_error,
        }

    @property
    def accumulators(self):
        return [accumulator for tap_slice in self.slices for accumulator in tap_slice.registers.accumulators]

    @property
    def coefficients(self):
        return [complex(real >> 12, imag >> 12) for real, imag in self.accumulators]

    @property
    def adaptation_state(self):
        registers = self.registers
        return registers.slicer["adaptation"] or registers.auto_state

    @property
    def automatic_state(self):
        return self.registers.auto_state, self.registers.block_count, self.registers.good_count

    @property
    def theta(self):
        return self.registers.theta

    @property
    def omega(self):
        return signed(self.registers.omega, 20)
