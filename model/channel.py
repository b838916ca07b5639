from dataclasses import dataclass

import numpy as np

import cpm

SAMPLE_BITS = 12


@dataclass
class Channel:
    amplitude: float = 0.5          # direct ray at the converter, full scale 1.0
    echo_gain: float = 0.35         # delayed ray against the direct one
    echo_delay: float = 1.25        # symbols
    echo_phase: float = 2.2         # radians
    timing_offset: float = -0.1     # symbols, direct ray late against the sample grid
    carrier_phase: float = 1.0      # radians
    carrier_offset: float = 1.04e-4  # cycles per symbol
    ebn0_db: float = 20.0


def received(aidx, index, first, count, channel, seed):
    """Complex samples of symbols first .. first+count-1, two per symbol."""
    rng = np.random.default_rng(seed)
    times = first + cpm.SAMPLE_OFFSET + 0.5 * np.arange(2 * count)

    # two rays from the analytic transmitter phase
    direct = np.exp(1j * cpm.excess_phase(times - channel.timing_offset, aidx, index))
    delayed = np.exp(1j * cpm.excess_phase(times - channel.timing_offset - channel.echo_delay,
                                           aidx, index))
    signal = direct + channel.echo_gain * np.exp(1j * channel.echo_phase) * delayed

    # carrier offsets and noise
    rotation = channel.carrier_phase + 2 * np.pi * channel.carrier_offset * times
    signal = channel.amplitude * signal * np.exp(1j * rotation)
    variance = channel.amplitude ** 2 / 10 ** (channel.ebn0_db / 10)
    noise = rng.normal(0.0, np.sqrt(variance / 2), (2, len(times)))
    return signal + noise[0] + 1j * noise[1]


def quantize(samples):
    """Q1.11 I and Q, saturated; returns the integer codes and the number of clipped values."""
    scale = 1 << (SAMPLE_BITS - 1)
    parts = np.round(np.stack([samples.real, samples.imag]) * scale)
    clipped = int(np.sum((parts < -scale) | (parts > scale - 1)))
    codes = np.clip(parts, -scale, scale - 1).astype(np.int64)
    return codes[0], codes[1], clipped
