#!/usr/bin/env python3
# ===========================================================================
# link_run.py : testbench in link mode with a client on its socket
# ===========================================================================

import argparse
import os
import re
import shlex
import socket
import subprocess
import sys
import time

SUMMARY = re.compile(r"^(ERROR|configuration|scenario|compared|input|output|link|simulated|PASS|FAIL)")


def free_udp_port():
    with socket.socket(socket.AF_INET, socket.SOCK_DGRAM) as probe:
        probe.bind(("127.0.0.1", 0))
        return probe.getsockname()[1]


def wait_for_port(path, simulation, limit_s):
    deadline = time.monotonic() + limit_s
    while time.monotonic() < deadline:
        if os.path.exists(path):
            with open(path) as handle:
                text = handle.read().strip()
            if text.isdigit():
                return int(text)
            raise RuntimeError(f"port file {path} holds {text!r}")
        if simulation.poll() is not None:
            raise RuntimeError(f"the simulation ended with exit {simulation.returncode} before it listened")
        time.sleep(0.05)
    raise RuntimeError(f"no port file {path} within {limit_s} s")


def stop(process):
    if process.poll() is None:
        process.kill()
        process.wait()


def main():
    parser = argparse.ArgumentParser(description="Runs scenario link of the testbench with a client command. "
                                     "The client finds the socket in HUSSAR_LINK and its UDP port in HUSSAR_UDP.")
    parser.add_argument("--binary", required=True, help="Vtb_top of the testbench")
    parser.add_argument("--work", required=True, help="folder for the port file and the simulation log")
    parser.add_argument("--plusargs", default="", help="further plusargs of the simulation")
    parser.add_argument("--timeout", type=float, default=600.0, help="wall-clock limit of the whole run in seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="client command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no client command")

    os.makedirs(args.work, exist_ok=True)
    port_file = os.path.join(args.work, "port")
    log_path = os.path.join(args.work, "sim.log")
    if os.path.exists(port_file):
        os.remove(port_file)
    udp = free_udp_port()
    started = time.monotonic()
    deadline = started + args.timeout

    # Simulation, then the client once the socket listens
    with open(log_path, "w") as log:
        simulation = subprocess.Popen([args.binary, "+scenario=link", "+link_port=0", f"+link_port_file={port_file}",
                                       f"+link_udp={udp}"] + shlex.split(args.plusargs),
                                      stdout=log, stderr=subprocess.STDOUT)
    client_code = None
    try:
        port = wait_for_port(port_file, simulation, 60)
        environment = dict(os.environ, HUSSAR_LINK=f"127.0.0.1:{port}", HUSSAR_UDP=str(udp))
        print(f"link run: simulation listening on 127.0.0.1:{port}, UDP to port {udp}, log {log_path}", flush=True)
        try:
            client_code = subprocess.run(command, env=environment, timeout=max(1.0, deadline - time.monotonic())
                                         ).returncode
        except subprocess.TimeoutExpired:
            print(f"link run: the client did not end within {args.timeout:.0f} s")
        simulation.wait(timeout=max(1.0, deadline - time.monotonic()))
    except (RuntimeError, subprocess.TimeoutExpired) as problem:
        print(f"link run: {problem}")
    finally:
        stop(simulation)

    # Verdict of the simulation's own checks
    verdict = None
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    shown = [line for line in lines if SUMMARY.match(line)]
    for line in shown[:60]:
        print(line)
    for line in lines:
        if line.startswith(("PASS", "FAIL")):
            verdict = line
    wall = time.monotonic() - started
    print(f"link run: client exit {client_code}, simulation exit {simulation.returncode}, "
          f"{verdict or 'no verdict'}, {wall:.1f} s")
    return 0 if client_code == 0 and simulation.returncode == 0 and verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
