#!/usr/bin/env python3
"""Write the testbench case files into tests/cases."""

import argparse
import os
import random
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

from gen import dir_cases, top_cases  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Each case has its own seed, so that one can be rewritten alone
    cases = {
        "dir_errors": lambda rng: dir_cases.errors(args.out, rng),
        "dir_workload": lambda rng: dir_cases.workload(args.out, rng),
        "dir_registers": lambda rng: dir_cases.registers(args.out, rng),
        "dir_capture": lambda rng: dir_cases.capture(args.out, rng),
        "dir_retry": lambda rng: dir_cases.retry(args.out, rng),
        "dir_violations": lambda rng: dir_cases.violations(args.out, rng),
        "top_workload": lambda rng: top_cases.workload(args.out, rng),
        "top_errors": lambda rng: top_cases.errors(args.out, rng),
        "top_readout": lambda rng: top_cases.readout(args.out, rng),
        "top_retry": lambda rng: top_cases.retry(args.out, rng),
        "dir_breaks": lambda rng: dir_cases.breaks(args.out, rng),
        "dir_shares": lambda rng: dir_cases.shares(args.out, rng),
        "top_breaks": lambda rng: top_cases.breaks(args.out, rng),
        "top_shares": lambda rng: top_cases.shares(args.out, rng),
        "top_order": lambda rng: top_cases.order(args.out, rng),
        "top_timers": lambda rng: top_cases.timers(args.out, rng),
        "top_replies": lambda rng: top_cases.replies(args.out, rng),
        "top_disarm": lambda rng: top_cases.disarm_timers(args.out, rng),
        "top_rearm": lambda rng: top_cases.rearm_replies(args.out, rng),
        "top_disarm_progress": lambda rng: top_cases.disarm_timers(args.out, rng, "top_disarm_progress", ("progress",)),
        "top_late_progress": lambda rng: top_cases.late_progress(args.out, rng),
        "top_stale_timers": lambda rng: top_cases.stale_timers(args.out, rng),
        "top_paused_replies": lambda rng: top_cases.paused_replies(args.out, rng),
    }
    chosen = args.names or list(cases)
    for number, name in enumerate(cases):
        if name not in chosen:
            continue
        started = time.time()
        case = cases[name](random.Random(1000 + number))
        case.write(args.out)
        if name == "dir_workload":
            dir_cases.idle(args.out, random.Random(99), case).write(args.out, stream=False)
            dir_cases.resets(args.out, random.Random(95), case).write(args.out, stream=False)
        if name == "top_workload":
            top_cases.idle(args.out, random.Random(98), case).write(args.out, streams=False)
            top_cases.resets(args.out, random.Random(97), case).write(args.out, streams=False)
            top_cases.arm(args.out, random.Random(96), case).write(args.out, streams=False)
        stream = case.stream if hasattr(case, "stream") else case.streams[0]
        print(f"{name}: {stream.cycle} lines, {len(stream.codewords)} codewords, "
              f"{time.time() - started:.1f} s", flush=True)


if __name__ == "__main__":
    main()
