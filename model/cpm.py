import itertools

import numpy as np

# SIGNAL
PULSE_SYMBOLS = 3                        # 3RC frequency pulse length in symbols
INDEX_STEPS = (4, 5)                     # h = 4/16 for index 0, 5/16 for index 1
SYMBOL_VALUES = np.array([-3, -1, 1, 3])  # by aidx
DIBITS = (0b00, 0b01, 0b11, 0b10)        # Gray mapping by aidx
SAMPLE_OFFSET = 0.25                     # first T/2 sample of a symbol, in symbols

# TABLE SCALING
REFERENCE_SCALE = 0.5                    # amplitude of R, and the target level of y
PULSE_SCALE = 0.5                        # the fitted pulses reach 1.03
TRIG_SCALE = 32767


def phase_pulse(t):
    """q(t) of the 3RC pulse, t in symbols, rising from 0 to 1/2."""
    t = np.clip(t, 0.0, PULSE_SYMBOLS)
    return t / (2 * PULSE_SYMBOLS) - np.sin(2 * np.pi * t / PULSE_SYMBOLS) / (4 * np.pi)


def symbol_index(n, index_phase):
    return (np.asarray(n) + index_phase) & 1


def phase_steps(aidx, index):
    """Phase state move of each symbol, in pi/16."""
    return np.array(INDEX_STEPS)[index] * SYMBOL_VALUES[aidx]


def excess_phase(times, aidx, index):
    """Carrier phase in radians at the given times (symbols, symbol 0 starts at 0)."""
    times = np.asarray(times, dtype=float)
    steps = phase_steps(aidx, index)
    settled = np.concatenate(([0], np.cumsum(steps)))
    phase = np.zeros(times.shape)
    last = np.floor(times).astype(int)

    # symbols whose pulse has ended contribute pi*h*a each
    done = np.clip(last - PULSE_SYMBOLS + 1, 0, len(steps))
    phase += np.pi / 16 * settled[done]

    # symbols still inside their pulse
    for back in range(PULSE_SYMBOLS):
        n = last - back
        valid = (n >= 0) & (n < len(steps))
        nn = np.where(valid, n, 0)
        part = 2 * np.pi / 16 * steps[nn] * phase_pulse(times - nn)
        phase += np.where(valid, part, 0.0)
    return phase


def history_index(index, back):
    """Index of symbol n-2+back when symbol n has the given index."""
    return index if back % 2 == 0 else 1 - index


def reference_table(index):
    """Exact signal of symbol n's two samples, rotated back by theta(n-2)."""
    table = np.zeros((4, 4, 4, 2), dtype=complex)
    for history in itertools.product(range(4), repeat=3):
        for sample in range(2):
            t = 2 + SAMPLE_OFFSET + 0.5 * sample
            phase = 0.0
            for back, aidx in enumerate(history):
                step = INDEX_STEPS[history_index(index, back)] * SYMBOL_VALUES[aidx]
                phase += 2 * np.pi / 16 * step * phase_pulse(t - back)
            table[history + (sample,)] = np.exp(1j * phase)
    return table


def fit_pulses():
    """Least-squares pulses P[index][aidx][k] over the 2T window.

    The model of the received signal is sum_n exp(j*pi*theta_n/16) P[index_n][a_n][k],
    k = 0..3 the T/2 samples from the start of symbol n.  Every sample sees symbols
    n and n-1, so the normal equations are summed exactly over all symbol triples
    and both index phases.
    """
    unknowns = 2 * 4 * 4
    gram = np.zeros((unknowns, unknowns), dtype=complex)
    right = np.zeros(unknowns, dtype=complex)
    tables = [reference_table(0), reference_table(1)]
    for index in range(2):
        for history in itertools.product(range(4), repeat=3):
            a2, a1, a0 = history
            theta1 = INDEX_STEPS[history_index(index, 0)] * SYMBOL_VALUES[a2]
            theta0 = theta1 + INDEX_STEPS[history_index(index, 1)] * SYMBOL_VALUES[a1]
            for sample in range(2):
                row = np.zeros(unknowns, dtype=complex)
                row[(index * 4 + a0) * 4 + sample] = np.exp(1j * np.pi * theta0 / 16)
                row[((1 - index) * 4 + a1) * 4 + sample + 2] = np.exp(1j * np.pi * theta1 / 16)
                gram += np.outer(row.conj(), row)
                right += row.conj() * tables[index][history + (sample,)]
    # a constant part can move between neighbouring symbols, so take the smallest solution
    solution = np.linalg.lstsq(gram, right, rcond=1e-9)[0]
    return solution.reshape(2, 4, 4)


def pack_byte(aidx):
    """Four symbols on the bit port, the earliest in bits 7:6."""
    value = 0
    for a in aidx:
        value = (value << 2) | DIBITS[a]
    return value


def quantize(values, scale, bits=16):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(np.round(np.asarray(values) * scale), low, high).astype(np.int64)


def pack_word(complex_int):
    """RAM word: I in bits 15:0, Q in bits 31:16."""
    real = int(complex_int.real) & 0xFFFF
    imag = int(complex_int.imag) & 0xFFFF
    return (imag << 16) | real


def trig_tables():
    angle = 2 * np.pi * np.arange(256) / 256
    return quantize(np.cos(angle), TRIG_SCALE), quantize(np.sin(angle), TRIG_SCALE)


def table_words(index, pulses):
    """The 512 words of ram_ref0 (index 0) or ram_ref1 (index 1)."""
    words = [0] * 512
    for aidx in range(4):
        for k in range(4):
            value = pulses[index][aidx][k] * PULSE_SCALE
            words[4 * aidx + k] = pack_word(complex(*quantize([value.real, value.imag], 32768)))
    reference = reference_table(index)
    for history in itertools.product(range(4), repeat=3):
        a2, a1, a0 = history
        for k in range(2):
            value = reference[history + (k,)] * REFERENCE_SCALE
            address = 256 + 2 * (16 * a2 + 4 * a1 + a0) + k
            words[address] = pack_word(complex(*quantize([value.real, value.imag], 32768)))
    return words


def unpack(word):
    real = word & 0xFFFF
    imag = (word >> 16) & 0xFFFF
    real -= (real & 0x8000) << 1
    imag -= (imag & 0x8000) << 1
    return real, imag
