from collections import Counter
from dataclasses import dataclass, field

# SIZES
BASELINES = (
    (0, 1), (0, 2), (0, 3), (0, 4), (0, 5),
    (1, 2), (1, 3), (1, 4), (1, 5),
    (2, 3), (2, 4), (2, 5),
    (3, 4), (3, 5),
    (4, 5),
)
TELESCOPES = 6
CHANNELS = 64
WORDS_PER_DUMP = 15 * CHANNELS
TRIALS = 32
ZERO_TRIAL = 16
LOOP_WORDS = 256
PHASOR_WORDS = 4 * 512

# CORDIC ARCTANGENT TABLE
ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

# LOOP TABLE LAYOUT
GAIN_P = 0x60
GAIN_R = 0x68
STATE_P = 0x70
STATE_R = 0x78
VALUES = 0x80


class InvariantError(AssertionError):
    pass


def invariant(condition, text):
    if not condition:
        raise InvariantError(text)


# INTEGER ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value, bits, hits=None, name=None):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if low <= value <= high:
        return value
    if hits is not None and name:
        hits[name] += 1
    return high if value > high else low


def within(value, bits, text):
    invariant(fits(value, bits), f"{text} leaves {bits} bits: {value}")
    return value


@dataclass
class Config:
    order: int = 0
    dumps_per_frame: int = 8
    trial_step: int = 0
    wavelength: int = 0
    wavelength_recip: int = 0
    fringe_threshold: int = 0
    frames: int = 0
    gap: int = 0
    stall_mode: int = 0

    FIELDS = ("order", "dumps_per_frame", "trial_step", "wavelength",
              "wavelength_recip", "fringe_threshold", "frames", "gap", "stall_mode")

    def words(self):
        return [getattr(self, name) for name in self.FIELDS]

    @classmethod
    def from_words(cls, words):
        invariant(len(words) == len(cls.FIELDS), f"config has {len(words)} words")
        return cls(**dict(zip(cls.FIELDS, words)))

    def check(self):
        invariant(self.order in (0, 1), "ORDER is one bit")
        invariant(1 <= self.dumps_per_frame <= 64, "DUMPS_PER_FRAME is 1 to 64")
        invariant(0 <= self.trial_step < 1 << 16, "TRIAL_STEP is 16 bits")
        invariant(0 <= self.wavelength < 1 << 16, "WAVELENGTH is 16 bits")
        invariant(0 <= self.wavelength_recip < 1 << 24, "WAVELENGTH_RECIP is 24 bits")
        invariant(0 <= self.fringe_threshold < 1 << 32, "FRINGE_THRESHOLD is 32 bits")


@dataclass
class BaselineResult:
    baseline: int
    powers: list
    peak: int
    peak_power: int
    trial16: tuple
    phase: int
    group_delay: int
    phase_delay: int
    wavelengths: int
    fine: int
    nofringe: bool
    value: int


@dataclass
class FrameResult:
    frame: int                  # completed frame, counted from 0 in stream order
    end_word: int               # stream index of the last word
    end_cycle: int
    exponent: int
    baselines: list
    predicted: list
    projected: list
    position: list
    rate: list
    corrections: list
    nofringe: int
    value_words: list

    def beats(self):
        return [(t << 24) | (c & 0xFFFFFF) for t, c in enumerate(self.corrections)]

    def words(self):
        return self.beats() + [self.nofringe, self.exponent] + list(self.value_words)


@dataclass
class Result:
    lanes: int
    frames: list = field(default_factory=list)
    overruns: int = 0
    overrun_frames: list = field(default_factory=list)
    order_errors: int = 0
    loop: list = field(default_factory=list)
    hits: Counter = field(default_factory=Counter)

    def expected_words(self):
        words = [len(self.frames)]
        for frame in self.frames:
            words += frame.words()
        words.append(self.overruns)
        words += self.loop
        return words


# INPUT ORDER

def expected_position(order, position):
    if order == 0:
        return position // CHANNELS, position % CHANNELS
    return position % 15, position // 15


def position_of(order, baseline, channel):
    if order == 0:
        return baseline * CHANNELS + channel
    return channel * 15 + baseline


def split_tuser(tuser):
    return (tuser >> 10) & 1, (tuser >> 6) & 0xF, tuser & 0x3F


def split_tdata(tdata):
    return signed(tdata, 16), signed(tdata >> 16, 16)


# BLOCK EXPONENT

def magnitude(value):
    return value if value >= 0 else ~value


def exponent_of(mask):
    return max(0, mask.bit_length() - 15)


def normalize(value, exponent):
    shifted = value >> exponent
    invariant(fits(shifted, 16), f"normalized sum {value} >>> {exponent} leaves 16 bits")
    return saturate(shifted, 16)


# LANES

def phasor(table, trial, channel):
    word = table[(trial // 8) * 512 + channel * 8 + trial % 8]
    return signed(word, 12), signed(word >> 12, 12)


def lane_macro(lanes, lane, step):
    if lanes == 4:
        return lane
    return 2 * lane + step // 8


def coherent_sums(samples, table, lanes):
    tpl = TRIALS // lanes
    sums_i = [0] * TRIALS
    sums_q = [0] * TRIALS
    for lane in range(lanes):
        for step in range(tpl):
            trial = lane * tpl + step
            invariant(lane_macro(lanes, lane, step) == trial // 8, "lane reads the wrong phasor macro")
            total_i = 0
            total_q = 0
            for channel, (x_i, x_q) in enumerate(samples):
                w_i, w_q = phasor(table, trial, channel)
                y_i = within(x_i * w_i - x_q * w_q, 29, "product I")
                y_q = within(x_i * w_q + x_q * w_i, 29, "product Q")
                total_i += y_i
                total_q += y_q
            sums_i[trial] = within(total_i, 35, "coherent sum I")
            sums_q[trial] = within(total_q, 35, "coherent sum Q")
    return sums_i, sums_q


def power(sum_i, sum_q):
    value = (sum_i >> 17) ** 2 + (sum_q >> 17) ** 2
    invariant(0 <= value < 1 << 36, "power leaves 36 bits")
    return value


# ESTIMATOR

def peak_trial(powers):
    best = max(powers)
    return min((j for j in range(TRIALS) if powers[j] == best),
               key=lambda j: (abs(j - ZERO_TRIAL), j))


def cordic(sum_i, sum_q):
    if sum_i == 0 and sum_q == 0:
        return 0
    x = within(sum_i, 38, "CORDIC x")
    y = within(sum_q, 38, "CORDIC y")
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = within(x, 38, "CORDIC x")
        y = within(y, 38, "CORDIC y")
        z &= 0xFFFF
    return signed(z, 16)


def unwrap(peak, phase, config, hits=None):
    group = (peak - ZERO_TRIAL) * config.trial_step
    phase_delay = (phase * config.wavelength) >> 16
    difference = group - phase_delay
    whole = (difference * config.wavelength_recip + (1 << 23)) >> 24
    fine = saturate(phase_delay + whole * config.wavelength, 24, hits, "fine OPD saturated")
    return group, phase_delay, whole, fine


def estimate(baseline, samples, table, lanes, exponent, config, hits):
    sums_i, sums_q = coherent_sums(samples, table, lanes)
    powers = [power(i, q) for i, q in zip(sums_i, sums_q)]
    peak = peak_trial(powers)
    if powers.count(powers[peak]) > 1:
        hits["peak tie"] += 1
    trial16 = (sums_i[ZERO_TRIAL], sums_q[ZERO_TRIAL])
    if trial16 == (0, 0):
        hits["CORDIC zero vector"] += 1
    phase = cordic(*trial16)
    group, phase_delay, whole, fine = unwrap(peak, phase, config, hits)
    nofringe = (powers[peak] << (2 * exponent)) < config.fringe_threshold
    return BaselineResult(baseline, powers, peak, powers[peak], trial16, phase,
                          group, phase_delay, whole, fine, nofringe, fine)


# LOOP UPDATE

def loop_update(frame, baselines, loop, hits):
    position = [signed(loop[STATE_P + t], 32) for t in range(TELESCOPES)]
    rate = [signed(loop[STATE_R + t], 32) for t in range(TELESCOPES)]
    predicted = [saturate(position[t] + rate[t], 32, hits, "prediction saturated")
                 for t in range(TELESCOPES)]

    # Baseline values
    for result, (first, second) in zip(baselines, BASELINES):
        if result.nofringe:
            hits["no fringe"] += 1
            result.value = saturate((predicted[second] >> 8) - (predicted[first] >> 8), 24,
                                    hits, "predicted baseline saturated")

    # Projection
    projected = []
    for t in range(TELESCOPES):
        total = 0
        for b, result in enumerate(baselines):
            total += signed(loop[16 * t + b], 16) * result.value
            invariant(fits(total, 44), "projection sum leaves 44 bits")
        projected.append(saturate((total + (1 << 13)) >> 14, 24, hits, "projection saturated"))

    # Kalman update
    new_position = []
    new_rate = []
    corrections = []
    for t in range(TELESCOPES):
        gain_p = signed(loop[GAIN_P + t], 16)
        gain_r = signed(loop[GAIN_R + t], 16)
        error = saturate((projected[t] << 8) - predicted[t], 32, hits, "innovation saturated")
        p = saturate(predicted[t] + ((gain_p * error + (1 << 14)) >> 15), 32, hits, "position saturated")
        r = saturate(rate[t] + ((gain_r * error + (1 << 14)) >> 15), 32, hits, "rate saturated")
        new_position.append(p)
        new_rate.append(r)
        corrections.append(saturate(-(p >> 8), 24, hits, "correction saturated"))

    # Write back
    for t in range(TELESCOPES):
        loop[STATE_P + t] = new_position[t] & 0xFFFFFFFF
        loop[STATE_R + t] = new_rate[t] & 0xFFFFFFFF
    nofringe = 0
    value_words = []
    for b, result in enumerate(baselines):
        word = (result.value & 0xFFFFFF) | (int(result.nofringe) << 24)
        loop[VALUES + b] = word
        value_words.append(word)
        nofringe |= int(result.nofringe) << b
    frame.predicted = predicted
    frame.projected = projected
    frame.position = new_position
    frame.rate = new_rate
    frame.corrections = corrections
    frame.nofringe = nofringe
    frame.value_words = value_words


# BLOCK

class FringeTracker:
    def __init__(self, config, phasor_table, loop_table, lanes=4):
        config.check()
        invariant(lanes in (2, 4), "LANES is 2 or 4")
        invariant(len(phasor_table) == PHASOR_WORDS, "phasor table is 2048 words")
        invariant(len(loop_table) == LOOP_WORDS, "loop table is 256 words")
        self.config = config
        self.phasor = [word & 0xFFFFFFFF for word in phasor_table]
        self.loop = [word & 0xFFFFFFFF for word in loop_table]
        self.lanes = lanes
        self.slots = 15 * CHANNELS * (TRIALS // lanes)
        self.result = Result(lanes)
        self.hits = self.result.hits

        # RUN rising starts a resynchronization
        self.resync = True
        self.position = 0
        self.dump = 0
        self.completed = 0
        self.words = 0
        self.last_accepted = None
        self.sums = None
        self.mask = 0

    def start_frame(self):
        self.sums = [[0, 0] for _ in range(WORDS_PER_DUMP)]
        self.mask = 0

    def push(self, tuser, tdata, cycle):
        self.words += 1
        dump_end, baseline, channel = split_tuser(tuser)

        # Resynchronization
        if self.resync:
            if dump_end:
                self.resync = False
                self.position = 0
                self.dump = 0
            return

        # Order check
        expected = expected_position(self.config.order, self.position)
        if (baseline, channel) != expected or dump_end != (self.position == WORDS_PER_DUMP - 1):
            self.result.order_errors += 1
            self.hits["order error"] += 1
            self.resync = not dump_end
            self.position = 0
            self.dump = 0
            return

        # Accumulation
        if self.position == 0 and self.dump == 0:
            self.start_frame()
        word_i, word_q = split_tdata(tdata)
        entry = self.sums[self.position]
        if self.dump == 0:
            entry[0], entry[1] = word_i, word_q
        else:
            entry[0] += word_i
            entry[1] += word_q
        invariant(fits(entry[0], 24) and fits(entry[1], 24), "accumulator sum leaves 24 bits")
        if self.dump == self.config.dumps_per_frame - 1:
            self.mask |= magnitude(entry[0]) | magnitude(entry[1])

        self.position += 1
        if self.position < WORDS_PER_DUMP:
            return
        self.position = 0
        self.dump += 1
        if self.dump < self.config.dumps_per_frame:
            return
        self.dump = 0
        self.frame_end(cycle)

    def frame_end(self, cycle):
        index = self.completed
        self.completed += 1

        # Overrun rule
        if self.last_accepted is not None and cycle - self.last_accepted < self.slots:
            self.result.overruns += 1
            self.result.overrun_frames.append(index)
            self.hits["overrun"] += 1
            return
        self.last_accepted = cycle

        exponent = exponent_of(self.mask)
        invariant(0 <= exponent <= 7, "block exponent is 3 bits")
        self.hits[f"exponent {exponent}"] += 1

        # Sweep and estimator
        baselines = []
        for b in range(15):
            samples = []
            for k in range(CHANNELS):
                sum_i, sum_q = self.sums[position_of(self.config.order, b, k)]
                samples.append((normalize(sum_i, exponent), normalize(sum_q, exponent)))
            baselines.append(estimate(b, samples, self.phasor, self.lanes, exponent,
                                      self.config, self.hits))

        frame = FrameResult(index, self.words - 1, cycle, exponent, baselines,
                            [], [], [], [], [], 0, [])
        loop_update(frame, baselines, self.loop, self.hits)
        self.result.frames.append(frame)

    def finish(self):
        self.result.loop = list(self.loop)
        return self.result


def stream_cycles(config, count):
    """Cycle of every stream word when the testbench sends them back to back
    after the synchronization word and idles GAP cycles after each frame."""
    frame_words = config.dumps_per_frame * WORDS_PER_DUMP
    return [0] + [i + config.gap * ((i - 1) // frame_words) for i in range(1, count)]


def run(config, phasor_table, loop_table, stream, lanes=4, cycles=None):
    if cycles is None:
        cycles = stream_cycles(config, len(stream))
    invariant(len(cycles) == len(stream), "one cycle per stream word")
    invariant(all(b > a for a, b in zip(cycles, cycles[1:])), "stream cycles increase")
    block = FringeTracker(config, phasor_table, loop_table, lanes)
    for (tuser, tdata), cycle in zip(stream, cycles):
        block.push(tuser, tdata, cycle)
    return block.finish()
