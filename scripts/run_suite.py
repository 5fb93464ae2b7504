#!/usr/bin/env python3
# ===========================================================================
# run_suite.py : run make targets as checks and count them
# ===========================================================================
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time


def run_target(target, log_dir, limit):
    log_path = os.path.join(log_dir, target.replace("/", "_") + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["make", "--no-print-directory", target],
                                    stdout=log, stderr=subprocess.STDOUT,
                                    timeout=limit)
            code = result.returncode
        except subprocess.TimeoutExpired:
            log.write("\nTIMEOUT\n")
            code = 124
    return target, code, time.time() - start, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", action="append", default=[],
                        metavar="TARGET=SECONDS",
                        help="time limit of one target; others have --default-limit")
    parser.add_argument("--default-limit", type=int, default=3600)
    parser.add_argument("targets", nargs="*")
    args = parser.parse_args()

    if not args.targets:
        print("no checks selected")
        print("0 passed, 1 failed")
        return 1

    limits = {}
    for entry in args.limit:
        target, _, seconds = entry.partition("=")
        if not seconds.isdigit():
            sys.exit(f"--limit {entry}: expected TARGET=SECONDS")
        limits[target] = int(seconds)

    log_dir = os.path.join("build", "logs")
    os.makedirs(log_dir, exist_ok=True)

    known = read_known_misses("tests/known_misses.txt")

    passed, failed = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_target, t, log_dir,
                               limits.get(t, args.default_limit)) for t in args.targets]
        for future in concurrent.futures.as_completed(futures):
            target, code, seconds, log_path = future.result()
            status = "PASS" if code == 0 else ("KNOWN" if target in known else "FAIL")
            print(f"{status:5s}  {target:40s} {seconds:7.1f} s  {log_path}", flush=True)
            (passed if code == 0 else failed).append((target, log_path))

    for target, log_path in failed:
        print(f"\n---- tail of {log_path}")
        with open(log_path, errors="replace") as log:
            print("".join(log.readlines()[-25:]), end="")

    # Known misses count as failed, but only an unlisted failure or a listed
    # check that now passes fails the suite, so the list stays exact
    unexpected = [t for t, _ in failed if t not in known]
    stale = [t for t, _ in passed if t in known]
    for target in failed:
        if target[0] in known:
            print(f"known miss: {target[0]}: {known[target[0]]}")
    for target in stale:
        print(f"listed as a known miss but passes, remove it from the list: {target}")

    print(f"\n{len(passed)} passed, {len(failed)} failed")
    return 1 if unexpected or stale else 0


def read_known_misses(path):
    known = {}
    if not os.path.exists(path):
        return known
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            target, _, reason = line.partition(":")
            if not reason.strip():
                sys.exit(f"{path}:{number}: a known miss needs a reason")
            known[target.strip()] = reason.strip()
    return known


if __name__ == "__main__":
    sys.exit(main())
