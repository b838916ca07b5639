#!/usr/bin/env python3
import argparse
import concurrent.futures
import sys

import numpy as np

import generate
import receiver

# One stream at each offset and first index through the bench's channel, as
# the acquire cases start.
FIRST = {"even": 6000, "odd": 6001}


def acquire(timing, parity, symbols, seed, phase):
    case = dict(first=FIRST[parity], symbols=symbols, cycles=40, channel=generate.RATED, phase=phase,
                seed=seed, timing=timing)
    sent, sample_re, sample_im, _ = generate.transmitted(case)
    model = receiver.Receiver(generate.case_registers(case), receiver.Tables())
    trace = model.run(sample_re, sample_im)

    # lock must hold from its last rise to the end, with room for bytes after it
    lock = np.array(trace.lock)
    dropped = np.flatnonzero(~lock)
    lock_symbol = int(dropped[-1]) + 1 if len(dropped) else 0
    if lock_symbol >= len(lock) - 2 * generate.RELEASE_SYMBOLS:
        return dict(timing=timing, parity=parity, locked=False, symbol=None, flips=len(trace.flips),
                    wrong=None, last_wrong=None)

    shift = generate.symbol_offset(trace.decided, sent)
    wrong = [n for n in sorted(trace.decided)
             if n >= lock_symbol and 0 <= n - shift < len(sent) and trace.decided[n] != sent[n - shift]]
    return dict(timing=timing, parity=parity, locked=True, symbol=lock_symbol, flips=len(trace.flips),
                wrong=len(wrong), last_wrong=wrong[-1] - lock_symbol if wrong else None)


def main():
    parser = argparse.ArgumentParser(description="Acquisition over one symbol of timing offset.")
    parser.add_argument("--steps", type=int, default=16, help="offsets per symbol")
    parser.add_argument("--symbols", type=int, default=4600)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--phase", type=float, default=5.0, help="carrier phase in radians")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    offsets = [step / args.steps - 0.5 for step in range(args.steps)]
    jobs = [(timing, parity, args.symbols, args.seed, args.phase) for timing in offsets for parity in FIRST]
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(acquire, *zip(*jobs)))

    # wrong: decided symbols after the lock that differ from the sent ones;
    # after: symbols from the lock to the last of them
    print(f"{'offset':>8} {'first':>5} {'locked':>6} {'symbols':>7} {'flips':>5} {'wrong':>5} {'after':>5}")
    for result in results:
        cells = ["-" if result[key] is None else result[key] for key in ("symbol", "wrong", "last_wrong")]
        print(f"{result['timing']:+8.4f} {result['parity']:>5} {'yes' if result['locked'] else 'no':>6} "
              f"{cells[0]:>7} {result['flips']:>5} {cells[1]:>5} {cells[2]:>5}")
    locked = [result for result in results if result["locked"]]
    clean = [result for result in locked if result["wrong"] == 0]
    longest = max((result["symbol"] for result in locked), default=None)
    print(f"locked {len(locked)} of {len(results)}, {len(clean)} without a wrong symbol after lock, "
          f"longest acquisition {longest} symbols")
    return 0 if len(locked) == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
