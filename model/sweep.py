#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import sys

import numpy as np

import generate
import receiver

# One stream at each offset and first index through the bench's channel, as
# the acquire cases start.
FIRST = {"even": 6000, "odd": 6001}

# The lock of window k shows from slot 255 k + 3, three slots after the ACS
# of its last symbol.
ACS_SLOTS = 3


def acquire(timing, parity, symbols, seed, phase):
    case = dict(first=FIRST[parity], symbols=symbols, cycles=40, channel=generate.RATED, phase=phase,
                seed=seed, timing=timing)
    sent, sample_re, sample_im, _ = generate.transmitted(case)
    registers = generate.case_registers(case)
    model = receiver.Receiver(registers, receiver.Tables())
    trace = model.run(sample_re, sample_im)

    # window means of the best metric's growth, with the search step and pass
    # each window ran in
    size = registers.lock_window & 0xFF
    steps_per_pass = receiver.SEARCH_STEPS
    increments = np.array(trace.increments)
    flip_slots = [slot for slot, _ in trace.flips]
    windows = []
    for k in range(len(increments) // size):
        end_slot = (k + 1) * size + ACS_SLOTS
        flips = sum(1 for slot in flip_slots if slot < end_slot)
        windows.append(dict(mean=round(float(increments[k * size:(k + 1) * size].mean()), 1),
                            step=flips % steps_per_pass, search=flips // steps_per_pass))

    # lock must hold from its last rise to the end, with room for bytes after it
    lock = np.array(trace.lock)
    dropped = np.flatnonzero(~lock)
    rises = np.flatnonzero(lock[1:] & ~lock[:-1]) + 1
    result = dict(timing=timing, parity=parity, seed=seed, phase=phase, flips=len(trace.flips),
                  rises=len(rises), windows=windows, locked=False, symbol=None, window=None,
                  wrong=None, last_wrong=None)
    lock_symbol = int(dropped[-1]) + 1 if len(dropped) else 0
    if lock_symbol >= len(lock) - 2 * generate.RELEASE_SYMBOLS:
        return result

    shift = generate.symbol_offset(trace.decided, sent)
    wrong = [n for n in sorted(trace.decided)
             if n >= lock_symbol and 0 <= n - shift < len(sent) and trace.decided[n] != sent[n - shift]]
    result.update(locked=True, symbol=lock_symbol, window=(lock_symbol - ACS_SLOTS) // size,
                  wrong=len(wrong), last_wrong=wrong[-1] - lock_symbol if wrong else None)
    return result


def search_pass(result, windows_per_pass):
    return (result["window"] - 1) // windows_per_pass + 1


def main():
    parser = argparse.ArgumentParser(description="Acquisition over one symbol of timing offset.")
    parser.add_argument("--steps", type=int, default=16, help="offsets per symbol")
    parser.add_argument("--symbols", type=int, default=4600)
    parser.add_argument("--seed", type=int, nargs="+", default=[3], help="noise seeds, one per phase")
    parser.add_argument("--phase", type=float, nargs="+", default=[5.0], help="carrier phases in radians")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--json", help="write every start with its window means to this file")
    parser.add_argument("--quiet", action="store_true", help="leave out the line of each start")
    args = parser.parse_args()
    if len(args.seed) != len(args.phase):
        parser.error("give one carrier phase for each seed")

    offsets = [step / args.steps - 0.5 for step in range(args.steps)]
    jobs = [(timing, parity, args.symbols, seed, phase)
            for seed, phase in zip(args.seed, args.phase) for timing in offsets for parity in FIRST]
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(acquire, *zip(*jobs)))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(results, handle, indent=1)

    registers = receiver.Registers()
    size = registers.lock_window & 0xFF
    windows_per_pass = receiver.SEARCH_STEPS * (registers.lock_window >> 8)

    # wrong: decided symbols after the lock that differ from the sent ones;
    # after: symbols from the lock to the last of them
    if not args.quiet:
        print(f"{'seed':>4} {'phase':>5} {'offset':>8} {'first':>5} {'locked':>6} {'symbols':>7} {'pass':>4} "
              f"{'flips':>5} {'wrong':>5} {'after':>5}")
    for result in results if not args.quiet else []:
        cells = ["-" if result[key] is None else result[key] for key in ("symbol", "wrong", "last_wrong")]
        number = search_pass(result, windows_per_pass) if result["locked"] else "-"
        print(f"{result['seed']:>4} {result['phase']:5.2f} {result['timing']:+8.4f} {result['parity']:>5} "
              f"{'yes' if result['locked'] else 'no':>6} {cells[0]:>7} {number:>4} {result['flips']:>5} "
              f"{cells[1]:>5} {cells[2]:>5}")

    # SUMMARY
    locked = [result for result in results if result["locked"]]
    clean = [result for result in locked if result["wrong"] == 0]
    longest = max(locked, key=lambda result: result["symbol"], default=None)
    passes = {}
    for result in locked:
        number = search_pass(result, windows_per_pass)
        passes[number] = passes.get(number, 0) + 1
    print(f"locked {len(locked)} of {len(results)}, {len(clean)} without a wrong symbol after lock, "
          f"longest acquisition {longest['symbol'] if longest else None} symbols")
    if longest:
        print(f"longest at seed {longest['seed']}, phase {longest['phase']}, offset {longest['timing']:+.4f}, "
              f"{longest['parity']}")
    for number in sorted(passes):
        print(f"pass {number}: {passes[number]} starts ({100 * passes[number] / len(results):.1f}%)")
    return 0 if len(locked) == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
