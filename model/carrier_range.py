#!/usr/bin/env python3
import argparse
import dataclasses
import multiprocessing
import sys

import generate
import receiver

# RANGE
# Offsets in cycles per symbol. Every seed must lock cleanly within the
# pull-in range that the generator states, and none may lock from
# NO_PULL_IN on.
NO_PULL_IN = 5.0e-3
OFFSETS = (0.25e-3, 0.5e-3, 0.75e-3, 1.0e-3, 1.5e-3, 2.0e-3, 3.0e-3, 4.0e-3, 5.0e-3)


def expected_word(offset):
    """NCO_FREQ for an offset in cycles per symbol: 2^-24 cycles per T/2 sample."""
    return round(offset * 2 ** 23)


def one_run(job):
    """Lock symbol, wrong symbols after lock and NCO_FREQ of one stream."""
    offset, seed, loop_ki = job
    channel = dataclasses.replace(generate.RATED, carrier_offset=offset)
    case = dict(generate.CASES["workload"], channel=channel, seed=seed)
    sent, sample_re, sample_im, _ = generate.transmitted(case)
    registers = generate.case_registers(case)
    registers.loop_ki = loop_ki
    model = receiver.Receiver(registers, receiver.Tables())
    trace = model.run(sample_re, sample_im)

    dropped = [n for n, locked in enumerate(trace.lock) if not locked]
    lock = dropped[-1] + 1 if dropped else 0
    shift = generate.symbol_offset(trace.decided, sent)
    wrong = sum(1 for n, aidx in trace.decided.items()
                if n >= lock and 0 <= n - shift < len(sent) and aidx != sent[n - shift])
    return offset, seed, lock < len(trace.lock), lock, wrong, model.nco_freq()


def main():
    parser = argparse.ArgumentParser(description="Sweep the carrier offset of the workload case.")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--ki", type=int, default=receiver.Registers().loop_ki, help="LOOP_KI")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--core-mhz", type=float, default=generate.CORE_HZ / 1e6, help="core clock for the Hz column")
    args = parser.parse_args()
    symbol_rate = args.core_mhz * 1e6 / generate.CASES["workload"]["cycles"]

    jobs = [(sign * offset, seed, args.ki) for offset in OFFSETS for sign in (1, -1)
            for seed in range(1, args.seeds + 1)]
    with multiprocessing.Pool(args.jobs) as pool:
        runs = pool.map(one_run, jobs)

    # TABLE
    failed = False
    print(f"LOOP_KI {args.ki}, {args.seeds} seeds, tolerance {generate.NCO_TOLERANCE} LSB")
    print("cycles/symbol      Hz  locked  last lock  wrong symbols  NCO_FREQ expected  read")
    for offset in sorted({run[0] for run in runs}):
        rows = [run for run in runs if run[0] == offset]
        locked = sum(run[2] for run in rows)
        locks = [run[3] for run in rows if run[2]]
        last = f"{max(locks):d}" if locks else "-"
        wrong = sum(run[4] for run in rows)
        words = [run[5] for run in rows if run[2]]
        wanted = expected_word(offset)
        span = f"{min(words)} to {max(words)}" if words else "-"
        print(f"{offset:+13.2e} {offset * symbol_rate:+7.0f} {locked:4d}/{len(rows)} {last:>10} {wrong:14d}"
              f" {wanted:+18d}  {span}")

        # CHECKS
        if abs(offset) <= generate.PULL_IN:
            if locked < len(rows) or wrong:
                print(f"FAIL {offset:+.2e}: a seed inside the pull-in range did not lock cleanly")
                failed = True
            if any(abs(word - wanted) > generate.NCO_TOLERANCE for word in words):
                print(f"FAIL {offset:+.2e}: NCO_FREQ off by more than {generate.NCO_TOLERANCE}")
                failed = True
        if abs(offset) >= NO_PULL_IN and locked:
            print(f"FAIL {offset:+.2e}: locked beyond the pull-in range")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
