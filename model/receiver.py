from dataclasses import dataclass, field

import numpy as np

import cpm

TAPS = 24
CENTRE_TAP = 8                 # four symbols, so symbol numbers keep their parity
SEARCH_STEPS = 8               # start patterns, index and sample phases of the search
RESTART_HOLD = 8               # slots without adaptation from a restart, the adaptation loop
TAP_BITS = 24                  # Q2.22: 16 bits in RAM plus 8 in flops
TAP_EXTRA = 8
WORD_BITS = 16
METRIC_BITS = 20
PULSE_CUT = 4                  # P truncated from Q1.15 to Q1.11
CORRELATION_SHIFT = 9          # z in 2^-10 times P in 2^-11, to 2^-12
STEP_COS = 4017                # cos and sin of pi/16 in 2^-12
STEP_SIN = 799
STEP_SHIFT = 12
NCO_BITS = 24
INTEGRAL_BITS = 40
INTEGRAL_FRACTION = 16         # integral bits below the freq LSB
TRACEBACK_DEPTH = 48
TRACEBACK_BLOCK = 8
TENTATIVE_DEPTH = 4


def rounded(value, shift):
    """Round half up, then arithmetic shift right."""
    return (value + (1 << (shift - 1))) >> shift


def saturated(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def wrapped(value, bits):
    """Two's complement wrap to a signed value of the given width."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


@dataclass
class Registers:
    index_phase: int = 0
    sample_phase: int = 0
    mu_exp: int = 2
    loop_kp: int = 3
    loop_ki: int = 10
    latency: int = 2560
    lock_thresh: int = 1850
    lock_window: int = 0x02FF  # two windows of 255 symbols
    adapt: bool = True
    carrier: bool = True
    acquire: bool = True


@dataclass
class Trace:
    decided: dict = field(default_factory=dict)
    increments: list = field(default_factory=list)
    lock: list = field(default_factory=list)
    flips: list = field(default_factory=list)
    error_power: list = field(default_factory=list)
    tap_limits: list = field(default_factory=list)   # (symbol, tap, part, sign) of each clipped update


class Tables:
    def __init__(self):
        pulses = cpm.fit_pulses()
        self.pulse = np.zeros((2, 4, 4, 2), dtype=np.int64)
        self.reference = np.zeros((2, 64, 2, 2), dtype=np.int64)
        self.words = []
        for index in range(2):
            words = cpm.table_words(index, pulses)
            self.words.append(words)
            for aidx in range(4):
                for k in range(4):
                    self.pulse[index, aidx, k] = cpm.unpack(words[4 * aidx + k])
            for history in range(64):
                for k in range(2):
                    self.reference[index, history, k] = cpm.unpack(words[256 + 2 * history + k])
        self.cos, self.sin = cpm.trig_tables()


class Receiver:
    def __init__(self, registers, tables):
        self.reg = registers
        self.tab = tables
        self.trace = Trace()

        # equalizer
        self.tap_re = np.zeros(TAPS, dtype=np.int64)
        self.tap_im = np.zeros(TAPS, dtype=np.int64)
        self.tap_re[CENTRE_TAP] = 1 << (TAP_BITS - 2)
        self.line_re = None
        self.line_im = None
        self.index = {}
        self.y = {}

        # carrier
        self.nco = 0
        self.freq = 0
        self.integrator = 0
        self.z = {}
        self.phi = {}

        # trellis
        self.metric = np.zeros(32, dtype=np.int64)
        self.exchange = np.zeros((32, TENTATIVE_DEPTH), dtype=np.int64)
        self.parity = 0
        self.branch = {}
        self.survivor = {}
        self.best = {}
        self.best_metric = None
        self.kept = [0, 0]
        self.tentative = None
        self.error = None

        # lock detector
        self.window_sum = 0
        self.window_count = 0
        self.unlocked = 0
        self.flip_count = 0
        self.flip_pending = False
        self.locked = False

        # tap restart
        self.search = 0
        self.restart = False
        self.hold = 0

    # EQUALIZER

    def window(self, newest):
        """Delay line samples newest, newest-1, ... against taps 0..23, zero before the first."""
        positions = newest - np.arange(TAPS)
        valid = positions >= 0
        safe = np.where(valid, positions, 0)
        re = np.where(valid, self.line_re[safe], 0)
        im = np.where(valid, self.line_im[safe], 0)
        return re, im

    def filter(self, symbol):
        stored_re = self.tap_re >> TAP_EXTRA
        stored_im = self.tap_im >> TAP_EXTRA
        outputs = []
        for k in range(2):
            x_re, x_im = self.window(2 * symbol + k)
            acc_re = int(np.sum(stored_re * x_re - stored_im * x_im))
            acc_im = int(np.sum(stored_re * x_im + stored_im * x_re))
            outputs.append((int(saturated(rounded(acc_re, 11), WORD_BITS)),
                            int(saturated(rounded(acc_im, 11), WORD_BITS))))
        self.y[symbol] = outputs

    def restart_taps(self):
        """Centre spike in the first half of the search, a half-sample interpolator in the second."""
        self.tap_re[:] = 0
        self.tap_im[:] = 0
        if self.search < SEARCH_STEPS // 2:
            self.tap_re[CENTRE_TAP] = 1 << (TAP_BITS - 2)
        else:
            for tap, eighths in zip(range(CENTRE_TAP - 1, CENTRE_TAP + 3), (-1, 5, 5, -1)):
                self.tap_re[tap] = eighths << (TAP_BITS - 5)
        self.hold = RESTART_HOLD

    def update(self, symbol, errors):
        """w += mu * e * conj(x), one error a symbol, products in 2^-25, taps in 2^-22."""
        # bit 1 of the symbol number picks the sample, so both sample phases
        # meet both modulation indices
        sample = (symbol >> 1) & 1
        e_re, e_im = errors[sample]
        x_re, x_im = self.window(2 * symbol + sample)
        delta_re = e_re * x_re + e_im * x_im
        delta_im = e_im * x_re - e_re * x_im
        shift = self.reg.mu_exp + 7
        sums = (self.tap_re + rounded(delta_re, shift), self.tap_im + rounded(delta_im, shift))
        for part, total in enumerate(sums):
            for tap in np.flatnonzero(saturated(total, TAP_BITS) != total):
                self.trace.tap_limits.append((symbol, int(tap), part, int(np.sign(total[tap]))))
        self.tap_re = saturated(sums[0], TAP_BITS)
        self.tap_im = saturated(sums[1], TAP_BITS)

    # DEROTATOR

    def derotate(self, symbol):
        if not self.reg.carrier:
            self.freq = 0
            self.nco = 0
        outputs = []
        phases = []
        for y_re, y_im in self.y[symbol]:
            phase = self.nco >> (NCO_BITS - 8)
            self.nco = (self.nco + self.freq) % (1 << NCO_BITS)
            c = int(self.tab.cos[phase])
            s = int(self.tab.sin[phase])
            z_re = saturated(rounded(y_re * c + y_im * s, 15), WORD_BITS)
            z_im = saturated(rounded(y_im * c - y_re * s, 15), WORD_BITS)
            outputs.append((int(z_re), int(z_im)))
            phases.append(phase)
        self.z[symbol] = outputs
        self.phi[symbol] = phases

    # BRANCH METRICS

    def branch_metrics(self, symbol):
        """Correlation in 2^-12, turned by theta in steps of pi/16 within a quadrant."""
        samples = [self.coarse(z) for z in self.z[symbol] + self.z[symbol + 1]]
        pulse = self.tab.pulse[self.index[symbol]] >> PULSE_CUT
        c_re = np.zeros(4, dtype=np.int64)
        c_im = np.zeros(4, dtype=np.int64)
        for k, (z_re, z_im) in enumerate(samples):
            c_re += z_re * pulse[:, k, 0] + z_im * pulse[:, k, 1]
            c_im += z_im * pulse[:, k, 0] - z_re * pulse[:, k, 1]
        value_re = rounded(c_re, CORRELATION_SHIFT)
        value_im = rounded(c_im, CORRELATION_SHIFT)
        metrics = np.zeros((32, 4), dtype=np.int64)
        for fine in range(8):
            for quadrant, (part, sign) in enumerate(((0, 1), (1, 1), (0, -1), (1, -1))):
                metrics[8 * quadrant + fine] = sign * (value_re, value_im)[part]
            turned_re = rounded(value_re * STEP_COS + value_im * STEP_SIN, STEP_SHIFT)
            turned_im = rounded(value_im * STEP_COS - value_re * STEP_SIN, STEP_SHIFT)
            value_re, value_im = turned_re, turned_im
        self.branch[symbol] = metrics

    @staticmethod
    def coarse(sample):
        """Q2.14 to Q2.10, rounded half up, saturated."""
        return tuple(int(min(rounded(part, 4), (1 << 11) - 1)) for part in sample)

    # ACS AND TENTATIVE DECISIONS

    def better(self, candidate, incumbent):
        return wrapped(candidate - incumbent, METRIC_BITS) > 0

    def best_state(self):
        best = self.parity
        for state in range(self.parity, 32, 2):
            if self.better(self.metric[state], self.metric[best]):
                best = state
        return best

    def acs(self, symbol):
        step = cpm.INDEX_STEPS[self.index[symbol]]
        metrics = self.branch[symbol]
        new_metric = np.zeros(32, dtype=np.int64)
        decision = np.zeros(32, dtype=np.int64)
        exchange = np.zeros_like(self.exchange)
        for state in range(32):
            for aidx in range(4):
                previous = (state - step * cpm.SYMBOL_VALUES[aidx]) % 32
                value = wrapped(self.metric[previous] + metrics[previous, aidx], METRIC_BITS)
                if aidx == 0 or self.better(value, new_metric[state]):
                    new_metric[state] = value
                    decision[state] = aidx
            previous = (state - step * cpm.SYMBOL_VALUES[decision[state]]) % 32
            exchange[state, :-1] = self.exchange[previous, 1:]
            exchange[state, -1] = decision[state]
        self.metric = new_metric
        self.exchange = exchange
        self.survivor[symbol] = decision
        if self.index[symbol] == 1:
            self.parity ^= 1
        best = self.best_state()
        self.best[symbol] = best
        self.lock_detector(int(self.metric[best]))
        return best

    def tentative_decision(self, symbol, best):
        """Decision of symbol-3 and the phase state before symbol-5."""
        oldest = symbol - TENTATIVE_DEPTH + 1
        path = self.exchange[best]
        theta = best
        for depth in range(TENTATIVE_DEPTH):
            n = oldest + depth
            theta -= cpm.INDEX_STEPS[self.index[n]] * cpm.SYMBOL_VALUES[path[depth]]
        for back, aidx in enumerate(self.kept):
            n = oldest - 1 - back
            theta -= cpm.INDEX_STEPS[self.index[n]] * cpm.SYMBOL_VALUES[aidx]
        decision = (oldest, int(path[0]), self.kept[0], self.kept[1], theta % 32)
        self.kept = [int(path[0]), self.kept[0]]
        return decision

    # REMODULATOR AND CARRIER LOOP

    def remodulate(self, decision):
        """Reference turned by theta and the NCO phase at once, compared with y."""
        symbol, a0, a1, a2, theta = decision
        history = 16 * a2 + 4 * a1 + a0
        reference = self.tab.reference[self.index[symbol], history]
        errors = []
        perr = 0
        power = 0
        for k in range(2):
            r_re, r_im = int(reference[k, 0]), int(reference[k, 1])
            phase = (8 * theta + self.phi[symbol][k]) % 256
            c = int(self.tab.cos[phase])
            s = int(self.tab.sin[phase])
            d_re = int(saturated(rounded(r_re * c - r_im * s, 16), WORD_BITS))
            d_im = int(saturated(rounded(r_im * c + r_re * s, 16), WORD_BITS))
            y_re, y_im = self.y[symbol][k]
            e_re = int(saturated(d_re - y_re, WORD_BITS))
            e_im = int(saturated(d_im - y_im, WORD_BITS))
            errors.append((e_re, e_im))
            perr += y_im * d_re - y_re * d_im
            power += e_re * e_re + e_im * e_im
        self.error = (symbol, errors)
        self.trace.error_power.append(power / 2 / 2 ** 28)

        # the sum of both samples is halved
        self.carrier_loop(int(saturated(rounded(perr, 15), WORD_BITS)))

    def carrier_loop(self, perr):
        """freq = 64 perr / 2^kp + integral, the integral grows by 64 perr / 2^ki."""
        if not self.reg.carrier:
            self.integrator = 0
            self.freq = 0
            return
        proportional = (perr << 6) >> self.reg.loop_kp
        step = (perr << (6 + INTEGRAL_FRACTION)) >> self.reg.loop_ki
        self.integrator = int(saturated(self.integrator + step, INTEGRAL_BITS))
        total = proportional + (self.integrator >> INTEGRAL_FRACTION)
        self.freq = int(saturated(total, NCO_BITS))

    def nco_freq(self):
        """NCO_FREQ: the integral in freq LSBs, saturated to 16 bits.

        The proportional part of freq follows the phase noise and is left out,
        so that the register reads the carrier offset.
        """
        return int(saturated(self.integrator >> INTEGRAL_FRACTION, WORD_BITS))

    # TRACEBACK

    def traceback(self, symbol):
        state = self.best[symbol]
        span = TRACEBACK_DEPTH + TRACEBACK_BLOCK
        for n in range(symbol, symbol - span, -1):
            aidx = int(self.survivor[n][state])
            if n <= symbol - TRACEBACK_DEPTH:
                self.trace.decided[n] = aidx
            state = (state - cpm.INDEX_STEPS[self.index[n]] * cpm.SYMBOL_VALUES[aidx]) % 32

    # LOCK DETECTOR

    def lock_detector(self, best_metric):
        if self.best_metric is not None:
            increment = int(wrapped(best_metric - self.best_metric, METRIC_BITS))
            self.trace.increments.append(increment)
            self.window_sum += increment
            self.window_count += 1
        self.best_metric = best_metric
        size = self.reg.lock_window & 0xFF
        if size == 0 or self.window_count < size:
            return
        self.locked = self.window_sum >= size * self.reg.lock_thresh
        self.window_sum = 0
        self.window_count = 0
        if self.locked:
            self.unlocked = 0
            return
        self.unlocked += 1
        if self.reg.acquire and self.unlocked >= (self.reg.lock_window >> 8):
            self.unlocked = 0
            self.flip_pending = True

    # SLOT SEQUENCE

    def run(self, samples_re, samples_im):
        samples_re = np.asarray(samples_re, dtype=np.int64)
        samples_im = np.asarray(samples_im, dtype=np.int64)
        self.line_re = np.zeros(len(samples_re) + 2, dtype=np.int64)
        self.line_im = np.zeros(len(samples_re) + 2, dtype=np.int64)
        position = self.reg.sample_phase
        symbol = 0
        while position + 1 < len(samples_re):
            for k in range(2):
                self.line_re[2 * symbol + k] = samples_re[position + k]
                self.line_im[2 * symbol + k] = samples_im[position + k]
            self.slot(symbol)
            self.trace.lock.append(self.locked)
            position += 2
            if self.flip_pending:
                self.flip_pending = False
                if self.flip_count % 2 == 0:
                    self.reg.index_phase ^= 1
                else:
                    position += 1
                self.trace.flips.append((symbol, self.flip_count % 2))
                self.flip_count += 1
                self.search = (self.search + 1) % SEARCH_STEPS
                self.restart = True
            symbol += 1
        return self.trace

    def slot(self, symbol):
        # slot E
        self.index[symbol] = int(cpm.symbol_index(symbol, self.reg.index_phase))
        if self.restart and self.reg.adapt:
            self.restart_taps()
        self.restart = False
        if self.error is not None and self.reg.adapt and self.hold == 0:
            self.update(*self.error)
        self.error = None
        self.hold = max(self.hold - 1, 0)
        self.filter(symbol)

        # slot B
        if symbol >= 1:
            self.derotate(symbol - 1)
        if symbol >= 2:
            self.branch_metrics(symbol - 2)

        # slot R, where the reference reads come before the ACS, so remodulation
        # takes the tentative decision of the previous slot
        if self.tentative is not None:
            self.remodulate(self.tentative)
            self.tentative = None
        acs_symbol = symbol - 3
        if acs_symbol < 0:
            return
        best = self.acs(acs_symbol)
        if acs_symbol >= TENTATIVE_DEPTH + 1:
            self.tentative = self.tentative_decision(acs_symbol, best)
        block_end = (acs_symbol + 1) % TRACEBACK_BLOCK == 0
        if block_end and acs_symbol >= TRACEBACK_DEPTH + TRACEBACK_BLOCK - 1:
            self.traceback(acs_symbol)
