#!/usr/bin/env python3
# ===========================================================================
# run_suite.py : run make targets as checks and count them
# ===========================================================================
"""Runs each named make target as one check, in parallel, keeps its log in
build/logs, and closes with the line 'N passed, N failed'. A target that
cannot run counts as failed."""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time


def run_target(target, log_dir):
    log_path = os.path.join(log_dir, target.replace("/", "_") + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["make", "--no-print-directory", target],
                                    stdout=log, stderr=subprocess.STDOUT,
                                    timeout=3600)
            code = result.returncode
        except subprocess.TimeoutExpired:
            log.write("\nTIMEOUT\n")
            code = 124
    return target, code, time.time() - start, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("targets", nargs="*")
    args = parser.parse_args()

    if not args.targets:
        print("no checks selected")
        print("0 passed, 1 failed")
        return 1

    log_dir = os.path.join("build", "logs")
    os.makedirs(log_dir, exist_ok=True)

    passed, failed = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_target, t, log_dir) for t in args.targets]
        for future in concurrent.futures.as_completed(futures):
            target, code, seconds, log_path = future.result()
            status = "PASS" if code == 0 else "FAIL"
            print(f"{status}  {target:40s} {seconds:7.1f} s  {log_path}", flush=True)
            (passed if code == 0 else failed).append((target, log_path))

    for target, log_path in failed:
        print(f"\n---- tail of {log_path}")
        with open(log_path, errors="replace") as log:
            print("".join(log.readlines()[-25:]), end="")

    print(f"\n{len(passed)} passed, {len(failed)} failed")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
