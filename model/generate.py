#!/usr/bin/env python3
import argparse
import copy
import dataclasses
import pathlib
import sys

import numpy as np

import bist
import channel
import cpm
import receiver

ROOT = pathlib.Path(__file__).resolve().parent.parent

# CHANNELS
# The same channel at both rates: the echo trails by 50 core cycles and the
# carrier turns 2.6e-6 cycles a core cycle (435 ns and 300 Hz at 115 MHz), so
# both double in symbols at half the rate. The stimulus is thus the same for
# every core clock, and only its meaning in ns and Hz scales with the clock.
RATED = channel.Channel()
LOWER = dataclasses.replace(RATED, echo_delay=0.625, carrier_offset=2.09e-4)

# CASES
# first is the number of the first received symbol in the transmitted stream,
# cycles the symbol period in core cycles (40 is the rated rate)
CASES = {
    "workload": dict(first=4000, symbols=3000, cycles=40, channel=RATED, phase=1.0, seed=1),
    "slow_bursty": dict(first=4000, symbols=2000, cycles=80, channel=LOWER, phase=3.0, seed=2),
    "acquire_even": dict(first=6000, symbols=4200, cycles=40, channel=RATED, phase=5.0, seed=3, timing=-0.25),
    "acquire_odd": dict(first=6001, symbols=2800, cycles=40, channel=RATED, phase=0.5, seed=4, timing=-0.4375),
    "acquire_slow": dict(first=7001, symbols=600, cycles=60, channel=RATED, phase=0.7, seed=10, lock_window=0x0280),
    "acquire_worst": dict(first=6001, symbols=4600, stream=12500, cycles=40, channel=RATED, phase=3.1, seed=37,
                          timing=0.1875, settle=255, bytes=40),
}

# acquire_slow is the rated stream sent at 60 cycles a symbol, where the lock
# detector's flip reaches the sequencer a slot before it takes effect. Windows
# of 128 symbols keep the case short, and it must lock after one index flip.
SLOW_FLIPS = [0]

# acquire_worst is the start of the acquisition sweep that locked last, in the
# second window of the eighth step. It is cut from the sweep's stream of
# 12,500 symbols, so its noise is the sweep's, and it must lock in that window.
# The equalizer is still settling then, so bytes are compared from one window
# after the lock (settle).
PASS_WINDOWS = 16
WORST_LOCK = PASS_WINDOWS * 255 + 3

# WINDOW WRITES
# (select, address, word) as the host writes them after the tables
SEL_TAP0 = 0
SEL_TAP1 = 1
SEL_COS = 8

# LIMIT CASES
# saturation: a weak stream a quarter turn off, starting on the second sample
# of a symbol, with odd tap 9 at -2.0j as the only tap. The equalizer needs
# about -3.3j there, so the updates keep driving its Q part into the lower
# tap limit.
# rounding: a constant sample 2j through tap 8 at 1.0 gives y = 16j, and cos
# entry 0 at 15330 puts every derotated sample 480/32768 LSB below the point
# where it rounds up to 8j. z = 7j lies just below the rounding point of the
# branch metric input too, so every branch metric is 0.
WEAK = dataclasses.replace(RATED, amplitude=0.15, carrier_offset=0.0)

LIMIT_CASES = {
    "saturation": dict(first=4000, symbols=300, cycles=40, channel=WEAK, phase=np.pi / 2, seed=5,
                       skip=1, window=[(SEL_TAP0, 4, 0x00000000), (SEL_TAP1, 4, 0x80000000)],
                       carrier=False, acquire=False),
    "rounding": dict(symbols=200, cycles=40, constant=(0, 2), window=[(SEL_COS, 0, 15330)],
                     adapt=False, carrier=False, acquire=False),
}

# CARRIER CASES
# carrier_edge is as far off as the loop pulls in at the reset gains, on the
# negative side, and carrier_beyond five times as far on the positive side.
# carrier_beyond runs with acq_en off, so that its outcome rests on the loop
# alone. The offset is in cycles a symbol, and regs.hex gives it in units of
# 1e-6. CORE_HZ, the 115 MHz grade unless --core-mhz names another, only
# turns it into Hz for the summary.
CORE_HZ = 115e6
PULL_IN = 1.0e-3               # cycles per symbol
NCO_TOLERANCE = 512            # NCO_FREQ LSBs
OFFSET_UNIT = 1e-6             # cycles per symbol, line 13 of regs.hex

CARRIER_CASES = {
    "carrier_edge": dict(first=5000, symbols=1800, cycles=40, offset=-1.0e-3, phase=2.0, seed=6),
    "carrier_beyond": dict(first=5000, symbols=1200, cycles=40, offset=5.0e-3, phase=4.0, seed=7,
                           acquire=False),
}

CTRL_RUN = 0x01
CTRL_ADAPT = 0x04
CTRL_CARRIER = 0x08
CTRL_ACQUIRE = 0x10

LATENCY_SYMBOLS = 64
RELEASE_SYMBOLS = 68  # a byte released after lock starts no earlier than this


def write_lines(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(line + "\n" for line in lines))


def write_tables(folder, tables):
    for index in range(2):
        write_lines(folder / f"ref{index}.hex", [f"{word:08x}" for word in tables.words[index]])
    write_lines(folder / "cos.hex", [f"{value & 0xFFFF:04x}" for value in tables.cos])
    write_lines(folder / "sin.hex", [f"{value & 0xFFFF:04x}" for value in tables.sin])

    # centre tap 1.0 in Q2.14, even taps in tap0 and odd taps in tap1
    taps = [0] * receiver.TAPS
    taps[receiver.CENTRE_TAP] = 1 << 14
    for half in range(2):
        words = [0] * 256
        for j in range(receiver.TAPS // 2):
            words[j] = taps[2 * j + half]
        write_lines(folder / f"tap{half}.hex", [f"{word:08x}" for word in words])


def symbol_offset(decided, sent):
    """Chip symbol number minus transmitted symbol number, from the last decisions."""
    recent = sorted(decided)[-400:]
    scores = {}
    for offset in range(-4, 16):
        pairs = [(n, n - offset) for n in recent if 0 <= n - offset < len(sent)]
        scores[offset] = sum(decided[n] == sent[m] for n, m in pairs) / max(len(pairs), 1)
    return max(scores, key=scores.get)


def transmitted(case):
    """Sent symbols and the quantized samples of the case's stream."""
    # The noise of a sample depends on the length of the stream drawn, so a
    # case cut from a longer sweep stream draws that length and keeps the start.
    drawn = case.get("stream", case["symbols"])
    rng = np.random.default_rng(case["seed"])
    total = case["first"] + drawn + 8
    aidx = rng.integers(0, 4, total)
    index = cpm.symbol_index(np.arange(total), 0)
    link = dataclasses.replace(case["channel"], carrier_phase=case["phase"])
    if "timing" in case:
        link = dataclasses.replace(link, timing_offset=case["timing"])
    samples = channel.received(aidx, index, case["first"], drawn, link, case["seed"] + 100)
    sample_re, sample_im, clipped = channel.quantize(samples[:2 * case["symbols"]])
    sent = aidx[case["first"]:case["first"] + case["symbols"]]
    return sent, sample_re, sample_im, clipped


def case_registers(case):
    """Reset values, except LATENCY and the settings that the case changes."""
    registers = receiver.Registers(latency=LATENCY_SYMBOLS * case["cycles"], adapt=case.get("adapt", True),
                                   carrier=case.get("carrier", True), acquire=case.get("acquire", True))
    if "lock_window" in case:
        registers.lock_window = case["lock_window"]
    return registers


def register_words(registers, pairs, cycles, offset, lock_symbol):
    """The 13 lines of regs.hex."""
    ctrl = CTRL_RUN
    ctrl |= CTRL_ADAPT if registers.adapt else 0
    ctrl |= CTRL_CARRIER if registers.carrier else 0
    ctrl |= CTRL_ACQUIRE if registers.acquire else 0
    return [ctrl, 0, registers.mu_exp, registers.loop_kp, registers.loop_ki,
            registers.latency, registers.lock_thresh, registers.lock_window,
            pairs, pairs // 2, cycles, offset, lock_symbol]


def apply_window(model, writes):
    """The host's window writes after the tables, on the model's taps and tables."""
    for select, address, word in writes:
        real, imag = cpm.unpack(word)
        if select in (SEL_TAP0, SEL_TAP1):
            tap = 2 * address + select
            model.tap_re[tap] = real << receiver.TAP_EXTRA
            model.tap_im[tap] = imag << receiver.TAP_EXTRA
        elif select == SEL_COS:
            model.tab.cos[address] = real
        else:
            raise ValueError(f"window {select} has no place in the model")


def run_case(name, case, tables):
    sent, sample_re, sample_im, clipped = transmitted(case)
    registers = case_registers(case)
    model = receiver.Receiver(registers, tables)
    trace = model.run(sample_re, sample_im)

    # lock must hold from its first rise to the end
    lock = np.array(trace.lock)
    dropped = np.flatnonzero(~lock)
    lock_symbol = int(dropped[-1]) + 1 if len(dropped) else 0
    offset = symbol_offset(trace.decided, sent)

    # bytes as the bit port packs them, from symbol numbers 4b to 4b+3
    checked = []
    errors = []
    for first in range(0, max(trace.decided) - 2, 4):
        numbers = range(first, first + 4)
        start = lock_symbol + case["settle"] if "settle" in case else lock_symbol - RELEASE_SYMBOLS
        if first < start or first - offset < 0:
            continue
        if first + 3 - offset >= len(sent) or any(n not in trace.decided for n in numbers):
            continue
        checked.append(first)
        decided = cpm.pack_byte([trace.decided[n] for n in numbers])
        if decided != cpm.pack_byte([sent[n - offset] for n in numbers]):
            errors.append(first)

    regs = register_words(registers, len(sample_re), case["cycles"], offset, lock_symbol)
    result = dict(samples=(sample_re, sample_im), symbols=sent, regs=regs, final=final_words(model))
    error_db = 10 * np.log10(np.mean(trace.error_power[-500:]))
    summary = dict(lock=lock_symbol, flips=trace.flips, offset=offset, bytes=len(checked),
                   errors=len(errors), clipped=clipped, error_db=round(float(error_db), 1))
    failures = []
    if lock_symbol >= len(lock):
        failures.append("never locked")
    if len(checked) < case.get("bytes", case["symbols"] // 12):
        failures.append(f"only {len(checked)} bytes after lock")
    if errors:
        failures.append(f"{len(errors)} wrong bytes after lock, first at symbol {errors[0]}")
    if not name.startswith("acquire") and trace.flips:
        failures.append("phase flipped")
    if name.startswith("acquire") and not trace.flips:
        failures.append("locked without a flip")
    if name == "acquire_slow" and [kind for _, kind in trace.flips] != SLOW_FLIPS:
        failures.append(f"flips {trace.flips}, not one index flip")
    if name == "acquire_worst" and lock_symbol != WORST_LOCK:
        failures.append(f"locked at symbol {lock_symbol}, not {WORST_LOCK}")
    return result, summary, failures


def run_limit_case(name, case, tables):
    """A case whose window writes put part of the datapath on a limit.

    symbols.hex holds the transmitted symbols of a channel stream, and the
    decided ones, from chip symbol 0, of a constant stream.
    """
    if "constant" in case:
        sample_re = np.full(2 * case["symbols"], case["constant"][0], dtype=np.int64)
        sample_im = np.full(2 * case["symbols"], case["constant"][1], dtype=np.int64)
        clipped = 0
    else:
        sent, sample_re, sample_im, clipped = transmitted(case)
        end = len(sample_re) - case["skip"] % 2
        sample_re = sample_re[case["skip"]:end]
        sample_im = sample_im[case["skip"]:end]

    registers = case_registers(case)
    model = receiver.Receiver(registers, copy.deepcopy(tables))
    apply_window(model, case["window"])
    trace = model.run(sample_re, sample_im)

    lock = np.array(trace.lock)
    dropped = np.flatnonzero(~lock)
    lock_symbol = int(dropped[-1]) + 1 if len(dropped) else 0
    if "constant" in case:
        sent = np.array([trace.decided[n] for n in sorted(trace.decided)])
        offset = 0
    else:
        offset = symbol_offset(trace.decided, sent)
    regs = register_words(registers, len(sample_re), case["cycles"], offset, lock_symbol)
    result = dict(samples=(sample_re, sample_im), symbols=sent, regs=regs, final=final_words(model),
                  window=case["window"])

    derotated = [z for pair in model.z.values() for z in pair]
    lower_limits = [event for event in trace.tap_limits if event[2] == 1 and event[3] < 0]
    summary = dict(lock=lock_symbol, offset=offset, decided=len(trace.decided), clipped=clipped,
                   lower_q_limits=len(lower_limits), z_at_7j=derotated.count((0, 7)))
    failures = []
    if name == "saturation" and not any(tap % 2 == 1 for _, tap, _, _ in lower_limits):
        failures.append("no odd tap reached the lower limit of its Q part")
    if name == "rounding" and not set(derotated) <= {(0, 0), (0, 7)}:
        failures.append("a derotated sample is neither 0 nor 7j")
    if name == "rounding" and derotated.count((0, 7)) < len(derotated) // 2:
        failures.append("too few derotated samples at 7j")
    return result, summary, failures


def run_carrier_case(name, case, tables, core_hz):
    """A stream at a carrier offset; regs.hex gets the offset as line 13."""
    offset = case["offset"]
    case = dict(case, channel=dataclasses.replace(RATED, carrier_offset=offset))
    result, summary, failures = run_case(name, case, tables)
    result["regs"].append(round(offset / OFFSET_UNIT))

    word = result["final"][0]
    read = word - 0x10000 if word & 0x8000 else word
    wanted = round(offset * 2 ** 23)
    summary.update(offset_hz=round(offset * core_hz / case["cycles"]), nco_freq=read, expected=wanted)
    inside = abs(offset) <= PULL_IN
    if inside and abs(read - wanted) > NCO_TOLERANCE:
        failures.append(f"NCO_FREQ {read} is more than {NCO_TOLERANCE} from {wanted}")
    if not inside:
        locked = "never locked" not in failures
        failures = []
        if locked:
            failures.append(f"locked at symbol {summary['lock']}, beyond the pull-in range")
        if abs(read - wanted) <= NCO_TOLERANCE:
            failures.append(f"NCO_FREQ {read} within {NCO_TOLERANCE} of {wanted}")
    return result, summary, failures


def final_words(model):
    """NCO_FREQ and the 24 tap words at the end of the stream, as the host reads them."""
    words = [model.nco_freq() & 0xFFFF]
    for k in range(receiver.TAPS):
        real = (int(model.tap_re[k]) >> receiver.TAP_EXTRA) & 0xFFFF
        imag = (int(model.tap_im[k]) >> receiver.TAP_EXTRA) & 0xFFFF
        words.append(imag << 16 | real)
    return words


def write_case(folder, result):
    sample_re, sample_im = result["samples"]
    lines = [f"{(int(q) & 0xFFF) << 12 | (int(i) & 0xFFF):06x}" for i, q in zip(sample_re, sample_im)]
    write_lines(folder / "samples.hex", lines)
    write_lines(folder / "symbols.hex", [f"{int(a):x}" for a in result["symbols"]])
    write_lines(folder / "regs.hex", [f"{value & 0xFFFF:04x}" for value in result["regs"]])
    write_lines(folder / "final.hex", [f"{value:08x}" for value in result["final"]])
    if "window" in result:
        write_lines(folder / "window.hex", [f"{select:x}{address:03x}{word:08x}"
                                            for select, address, word in result["window"]])


def main():
    parser = argparse.ArgumentParser(description="Write the tables and stimulus cases.")
    parser.add_argument("--output", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--echo", type=float, help="echo gain for every case")
    parser.add_argument("--core-mhz", type=float, default=CORE_HZ / 1e6,
                        help="core clock for the offsets in Hz of the summary")
    args = parser.parse_args()

    tables = receiver.Tables()
    write_tables(args.output / "tables", tables)
    bist.write_signatures(args.output / "bist")
    failed = False
    for name, case in list(CASES.items()) + list(LIMIT_CASES.items()) + list(CARRIER_CASES.items()):
        if name in CASES:
            if args.echo is not None:
                case = dict(case, channel=dataclasses.replace(case["channel"], echo_gain=args.echo))
            result, summary, failures = run_case(name, case, tables)
        elif name in CARRIER_CASES:
            result, summary, failures = run_carrier_case(name, case, tables, args.core_mhz * 1e6)
        else:
            result, summary, failures = run_limit_case(name, case, tables)
        write_case(args.output / name, result)
        print(name, " ".join(f"{key} {value}" for key, value in summary.items()))
        for failure in failures:
            print(f"{name}: FAIL {failure}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
