#!/usr/bin/env python3
# ===========================================================================
# link_tests.py : host package cases on the testbench link
# ===========================================================================

import argparse
import csv
import json
import os
import re
import select
import signal
import socket
import struct
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from hostcmd import command  # noqa: E402
import end_to_end as e2e  # noqa: E402

from hussar import protocol, registers, transport  # noqa: E402

HUSSAR = [sys.executable, "-m", "hussar"]
HEADER = struct.Struct("<BI")
END, RECEIVED, ENDED = 0x03, 0x81, 0x83

SYS_HZ = 125e6
USB_HZ = 60e6
RING_BASE = 0x00600000

failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL  {text}", flush=True)


def check(condition, text):
    if not condition:
        fail(text)
    return condition


# ---------------------------------------------------------------------------
# Relay between the commands and the testbench
# ---------------------------------------------------------------------------

# Every command of the package ends the testbench's scenario when it
# finishes, so a case of several commands talks to the testbench through
# this relay. It answers an end message itself with a count of 0, except
# once final is set, when the end goes on to the testbench and its real
# error count comes back.
class Relay(threading.Thread):
    def __init__(self, address):
        super().__init__(daemon=True)
        host, port = address.rsplit(":", 1)
        self.upstream = socket.create_connection((host, int(port)), timeout=60)
        self.upstream.setsockopt(socket.IPPROTO_TCP, socket.TCP_NODELAY, 1)
        self.listener = socket.socket()
        self.listener.bind(("127.0.0.1", 0))
        self.listener.listen(1)
        self.address = f"127.0.0.1:{self.listener.getsockname()[1]}"
        self.final = False
        self.stray = 0
        self.start()

    @staticmethod
    def messages(buffer):
        while len(buffer) >= HEADER.size:
            kind, length = HEADER.unpack_from(buffer)
            if len(buffer) < HEADER.size + length:
                return
            message = bytes(buffer[:HEADER.size + length])
            del buffer[:HEADER.size + length]
            yield kind, message

    def run(self):
        client = None
        from_client, from_bench = bytearray(), bytearray()
        while True:
            watched = [self.upstream] + ([client] if client else [self.listener])
            readable, _, _ = select.select(watched, [], [], 0.2)
            if self.listener in readable:
                client, _ = self.listener.accept()
                client.setsockopt(socket.IPPROTO_TCP, socket.TCP_NODELAY, 1)
                from_client.clear()
            if self.upstream in readable:
                chunk = self.upstream.recv(1 << 16)
                if not chunk:
                    break
                from_bench += chunk
                for kind, message in self.messages(from_bench):
                    if client:
                        client.sendall(message)
                    elif kind == RECEIVED:
                        self.stray += len(message) - HEADER.size
            if client and client in readable:
                chunk = client.recv(1 << 16)
                if not chunk:
                    client.close()
                    client = None
                    continue
                from_client += chunk
                for kind, message in self.messages(from_client):
                    if kind == END and not self.final:
                        client.sendall(HEADER.pack(ENDED, 4) + struct.pack("<I", 0))
                    else:
                        self.upstream.sendall(message)
        if client:
            client.close()


# ---------------------------------------------------------------------------
# Session of one case
# ---------------------------------------------------------------------------

class Session:
    def __init__(self, args):
        self.args = args
        self.relay = Relay(os.environ["HUSSAR_LINK"])
        self.period_s = args.period / SYS_HZ
        self.latency = 1500000 * args.period // 2083333

    def hussar(self, *arguments, expect=0, final=False, label=None):
        """One command through the relay. Returns its output."""
        self.relay.final = final
        started = time.monotonic()
        scale = ["--time-scale", self.args.time_scale] if self.args.time_scale else []
        arguments = [*scale, *self.args.hussar_option, *arguments]
        run = subprocess.run([*HUSSAR, *[str(argument) for argument in arguments]], capture_output=True, text=True,
                             env=dict(os.environ, HUSSAR_LINK=self.relay.address), timeout=self.args.command_limit)
        output = run.stdout + run.stderr
        name = label or " ".join(str(argument) for argument in arguments[:2])
        print(f"$ hussar {' '.join(str(argument) for argument in arguments)}")
        for line in output.splitlines():
            print(f"  {line}")
        print(f"  -> exit {run.returncode} in {time.monotonic() - started:.1f} s", flush=True)
        check(run.returncode == expect, f"{name}: exit {run.returncode}, {expect} expected")
        return output

    def link(self):
        host, port = self.relay.address.rsplit(":", 1)
        return transport.LinkTransport(host, int(port), time_scale=self.args.time_scale)

    def wait_periods(self, count):
        with self.link() as link:
            link.pause(count * self.period_s)
            print(f"waited {count} trigger periods, simulated time now {link.simulated_ps / 1e6:.1f} us",
                  flush=True)

    def end(self):
        """End message to the testbench, returns its error count."""
        self.relay.final = True
        with self.link() as link:
            errors = link.end()
        print(f"testbench: {errors} errors")
        check(errors == 0, f"the testbench counted {errors} errors")
        return errors


def field(pattern, text, what, kind=str):
    found = re.search(pattern, text, re.MULTILINE)
    if not check(found is not None, f"no {what} in the output"):
        return None
    return kind(found.group(1)) if found.lastindex == 1 else tuple(kind(value) for value in found.groups())


def hexadecimal(text):
    return int(text, 16)


# ---------------------------------------------------------------------------
# Bring-up
# ---------------------------------------------------------------------------

STEPS = ["trigger period", "identification", "domain check", "sensor setup", "PHY and link", "network addresses",
         "clear", "streaming"]


# The product build runs at the reset values of the trigger registers, so
# step 0 is left out there
def bring_up_arguments(session, coarse):
    args = session.args
    arguments = ["bring-up", "--range", coarse, "--sensor", args.sensor, "--phy-reset-ms", args.phy_reset_ms,
                 "--periods", args.periods]
    if not args.product:
        arguments += ["--trigger-period", args.period, "--latency-limit", session.latency]
    return arguments


def case_bringup(session):
    args = session.args
    output = session.hussar(*bring_up_arguments(session, args.coarse), final=True, label="bring-up")
    for number, step in enumerate(STEPS):
        if number == 0 and args.product:
            check("bring-up step 0" not in output, "step 0 ran without short-frame settings")
            continue
        check(re.search(rf"^bring-up step {number} {step}: ok", output, re.MULTILINE),
              f"no passed line for bring-up step {number} ({step})")
    check("bring-up passed" in output, "no 'bring-up passed' line")
    check("the testbench counted 0 errors" in output, "the testbench error count is not 0")
    streaming = field(r"^bring-up step 7 streaming: ok, (\d+) trigger periods of (\d+) cycles", output,
                      "streaming line", int)
    if streaming:
        check(streaming == (args.periods, args.period), f"streaming over {streaming}, {args.periods} periods of "
                                                         f"{args.period} cycles expected")


# The build's range is N, the command is given N + 1
def case_bringup_range(session):
    args = session.args
    output = session.hussar(*bring_up_arguments(session, args.coarse + 1), expect=1, final=True, label="bring-up")
    expected = (4 * args.coarse - 1) << 16 | args.coarse
    check(re.search(rf"step 'identification' failed: RANGE 0x{expected:08X} gives coarse range {args.coarse}, "
                    rf"the host is set up for {args.coarse + 1}", output),
          "the failure does not name the identification step, RANGE and both ranges")
    check("bring-up step 2" not in output, "the bring-up went on after the failed step")
    check("the testbench counted 0 errors" in output, "the testbench error count is not 0")


# ---------------------------------------------------------------------------
# Trace capture across the ring's top
# ---------------------------------------------------------------------------

def identify_ring(session):
    args = session.args
    output = session.hussar("identify", "--range", args.coarse)
    ring = field(r"^trace ring\s+0x([0-9A-F]+) to 0x([0-9A-F]+), (\d+) words", output, "trace ring line")
    gap = field(r"^REQUEST_GAP\s+(\d+) clk_usb cycles", output, "REQUEST_GAP line", int)
    if ring:
        base, end, words = int(ring[0], 16), int(ring[1], 16), int(ring[2])
        check(base == RING_BASE and words == args.ring_words and end == base + 4 * args.ring_words,
              f"ring 0x{base:08X} to 0x{end:08X} ({words} words), the build's ring is 0x{RING_BASE:08X} to "
              f"0x{RING_BASE + 4 * args.ring_words:08X} ({args.ring_words} words)")
    if args.request_gap is not None and gap is not None:
        check(gap == args.request_gap, f"REQUEST_GAP {gap}, the build's limit is {args.request_gap}")
    return ring, gap


def compare_pixels(records, scenes, width, height, fail=fail):
    """Data words of the pixel stream against the sensor images of their
    frame. Returns the words compared, the rows seen whole and the frames."""
    compared, whole, frames = 0, 0, []
    frame, row, columns = None, None, 0
    leading = 0
    problems = 0
    images = {}
    for record in records:
        if record["type"] == "row_marker":
            if row is not None and columns != width:
                problems += 1
                if problems <= 5:
                    fail(f"frame {frame} row {row}: {columns} words, {width} expected")
            elif row is not None:
                whole += 1
            count = int(record["count"])
            if frame is None or count != frame:
                if frame is not None and (count - frame) & 0xFFFF not in (1, 2):
                    fail(f"frame {count} follows frame {frame} in the ring")
                frame = count
                frames.append(count)
                if count not in images:
                    images[count] = e2e.scene_pair(scenes, count, height)
            elif int(record["row"]) != row + 1:
                fail(f"frame {frame}: row {record['row']} follows row {row}")
            row, columns = int(record["row"]), 0
        elif record["type"] == "data":
            if row is None:
                leading += 1
                continue
            left, right = images[frame]
            x = int(record["position"])
            if x >= width:
                problems += 1
                if problems <= 5:
                    fail(f"frame {frame} row {row}: word at position {x}")
                continue
            got = (int(record["left"]), int(record["right"]))
            want = (int(left[row, x]), int(right[row, x]))
            if got != want:
                problems += 1
                if problems <= 5:
                    fail(f"frame {frame} row {row} column {x}: pixels {got}, sensor images {want}")
            compared += 1
            columns += 1
        elif record["type"] in ("gap_marker", "event"):
            fail(f"{record['type']} {record['word']} in a capture without losses or events")
    if leading > width + 1:
        fail(f"{leading} words ahead of the first row marker, a row holds {width + 1}")
    return compared, whole, frames, leading


# Pixel-stream records of a readback without fill words, or None after a
# failed decode
def decode_pixels(readback, table):
    decode = subprocess.run([*command("reader", "trace-decode"), readback, "--source", "pixels", "--out", table],
                            capture_output=True, text=True, timeout=300)
    print(decode.stdout, end="")
    if not check(decode.returncode == 0, f"trace-decode exit {decode.returncode}: {decode.stderr.strip()}"):
        return None
    with open(table) as listing:
        return [record for record in csv.DictReader(listing) if record["type"] != "fill"]


def case_trace_top(session):
    args = session.args
    width, height = args.width, args.height
    ring, _ = identify_ring(session)
    if not ring:
        return
    ring_words = int(ring[2])
    end_address = int(ring[1], 16)

    # First capture, ending a few thousand words below the top
    below = 4096
    session.hussar("trace-config", "--source", "pixels", "--window-x", f"0:{width - 1}", "--window-y",
                   f"0:{height - 1}", "--decimation", 1, "--events", "off", "--trigger", 0, "--post-count",
                   ring_words - below)
    session.hussar("trace-arm", "--force")
    session.hussar("trace-wait")

    # Second capture across the top
    across = 2 * below
    session.hussar("trace-config", "--post-count", across)
    session.hussar("trace-arm", "--force")
    session.hussar("trace-wait")
    readback = os.path.join(args.work, "trace_top.bin")
    output = session.hussar("trace-read", "--out", readback)
    state = field(r"^ring 0x([0-9A-F]+) to 0x([0-9A-F]+), start 0x([0-9A-F]+), trigger 0x([0-9A-F]+), end "
                  r"0x([0-9A-F]+), wrapped (\d)", output, "ring line of trace-read", hexadecimal)
    segments = [(int(first, 16), int(last, 16), int(words)) for first, last, words in
                re.findall(r"^read 0x([0-9A-F]+) to 0x([0-9A-F]+), (\d+) words", output, re.MULTILINE)]
    words = field(r"^(\d+) words written to", output, "word count of trace-read", int)
    if not state:
        return
    base, end, start, trigger, stop, wrapped = state
    print(f"second capture: start 0x{start:08X}, trigger 0x{trigger:08X}, end 0x{stop:08X}, "
          f"{(end - start) // 4} words below the top and {(stop - base) // 4} above the base")
    check(wrapped == 0 and stop < start, f"the capture from 0x{start:08X} to 0x{stop:08X} (wrapped {wrapped}) "
                                         f"does not run over the top")
    check(len(segments) == 2 and segments[0] == (start, end_address, (end_address - start) // 4)
          and segments[1] == (base, stop, (stop - base) // 4),
          f"block reads {[(hex(a), hex(b), n) for a, b, n in segments]}, expected 0x{start:08X} to the top "
          f"0x{end_address:08X} and 0x{base:08X} to 0x{stop:08X}")
    check(words == (end_address - start + stop - base) // 4 and os.path.getsize(readback) == 4 * (words or 0),
          f"{words} words written, {os.path.getsize(readback) // 4} in the file, "
          f"{(end_address - start + stop - base) // 4} in the capture")
    session.end()

    # Decoded and compared with the sensor images of each frame
    records = decode_pixels(readback, os.path.join(args.work, "trace_top.csv"))
    if records is None:
        return
    _, scenes = e2e.read_scenes(args.scenes)
    compared, whole, frames, leading = compare_pixels(records, scenes, width, height)
    top_index = (end_address - start) // 4
    print(f"compared: {compared} pixel words with the sensor images, {whole} whole rows, frames {frames}, "
          f"{leading} words ahead of the first row marker, the top of the ring after word {top_index}")
    check(compared > across - 2 * (width + 1), f"only {compared} words compared of a capture of {across}")

    # A flipped pixel must be found, or the comparison proves nothing
    planted = [dict(record) for record in records]
    target = next(index for index in range(top_index, len(planted)) if planted[index]["type"] == "data"
                  and planted[index].get("row") not in (None, ""))
    planted[target]["left"] = str(int(planted[target]["left"]) ^ 1)
    found = []
    compare_pixels(planted, scenes, width, height, fail=found.append)
    if check(len(found) == 1, f"one pixel flipped above the ring's base gave {found}"):
        print(f"planted: one pixel flipped above the ring's base found, {found[0]}")


# A few rows of the pixel stream, triggered at once and read back, where a
# capture across the top of the product's ring would take hours
def case_trace(session):
    args = session.args
    width, height = args.width, args.height
    identify_ring(session)
    rows = 4
    first = height // 8
    words = rows * (width + 1)
    session.hussar("trace-config", "--source", "pixels", "--window-x", f"0:{width - 1}", "--window-y",
                   f"{first}:{first + rows - 1}", "--decimation", 1, "--events", "off", "--trigger", 0,
                   "--post-count", words)
    session.hussar("trace-arm", "--force")
    session.hussar("trace-wait")
    readback = os.path.join(args.work, "trace.bin")
    output = session.hussar("trace-read", "--out", readback)
    count = field(r"^(\d+) words written to", output, "word count of trace-read", int)
    session.end()
    records = decode_pixels(readback, os.path.join(args.work, "trace.csv"))
    if records is None:
        return
    _, scenes = e2e.read_scenes(args.scenes)
    compared, whole, frames, leading = compare_pixels(records, scenes, width, height)
    print(f"compared: {compared} pixel words of {count} read back with the sensor images, {whole} whole rows, "
          f"frames {frames}")
    check(compared >= words - 2 * (width + 1), f"only {compared} words compared of a capture of {words}")


# ---------------------------------------------------------------------------
# Writes that the testbench follows
# ---------------------------------------------------------------------------

NETWORK = {"ip": "192.168.7.20", "mac": "02:11:22:33:44:55", "source-port": 6000, "dest-port": 6001,
           "dest-ip": "192.168.7.1", "dest-mac": "02:aa:bb:cc:dd:ee"}


# THRESHOLDS comes first, so that the planted fault link_write, which
# leaves out the first call to the checker, hits a change that every
# later frame shows
def case_writes(session):
    args = session.args
    output = session.hussar("write", "core.THRESHOLDS", args.thresholds, "--read-back")
    check(re.search(rf"core\.THRESHOLDS\s+0x3020\s+0x{args.thresholds:08X}", output), "THRESHOLDS read back")
    session.wait_periods(4)

    options = [item for name, value in NETWORK.items() for item in (f"--{name}", value)]
    output = session.hussar("net", *options)
    for name, value in NETWORK.items():
        check(re.search(rf"^{name.replace('-', '_')}\s+{value}$", output, re.MULTILINE),
              f"net does not show {name} {value}")
    session.wait_periods(6)

    session.hussar("reset", "sys", "--hold-us", 5)
    session.hussar("trigger", "--stop")
    output = session.hussar("trigger", "--period", args.period, "--latency-limit", session.latency, "--start")
    check(re.search(rf"^sys\.TRIGGER_PERIOD\s+{args.period}$", output, re.MULTILINE), "trigger period after reset")
    session.wait_periods(6)
    output = session.hussar("status", final=True)
    check("the testbench counted 0 errors" in output, "the testbench error count is not 0")


# ---------------------------------------------------------------------------
# Inter-byte gap of the host port
# ---------------------------------------------------------------------------

def exchange(link, frame, cut, pause_s):
    """A request cut after `cut` bytes, the pause, then the rest."""
    link.write(frame[:cut])
    link.pause(pause_s)
    link.write(frame[cut:])


def response(link, size, limit_s):
    data = bytearray()
    deadline = time.monotonic() + limit_s
    while len(data) < size and time.monotonic() < deadline:
        data += link.read(size - len(data), max(0.01, deadline - time.monotonic()))
    return bytes(data)


def case_gap(session, above):
    args = session.args
    cut = 6
    scratch = registers.lookup("sys.SCRATCH").address
    with session.link() as link:
        client = protocol.Client(link)
        gap = client.read_request_gap()
        print(f"REQUEST_GAP {gap} clk_usb cycles ({gap / USB_HZ * 1e6:.1f} us)")
        if args.request_gap is not None:
            check(gap == args.request_gap, f"REQUEST_GAP {gap}, the build's limit is {args.request_gap}")
        client.write(scratch, 0x11111111)
        discards, sticky = client.read_many([registers.lookup("usb.DISCARDS").address,
                                              registers.lookup("usb.HOST_STICKY").address])
        discard_bit = registers.lookup("usb.HOST_STICKY").field("DISCARD").mask
        check(not sticky & discard_bit, f"HOST_STICKY 0x{sticky:X} has DISCARD set before the cut request")

        request = protocol.Request.write(scratch, 0x22222222 if not above else 0x33333333)
        request.tag = 0xC0
        frame = request.frame()
        if not above:
            # The rest arrives after half the limit and completes the write
            pause = 0.5 * gap / USB_HZ
            exchange(link, frame, cut, pause)
            answer = response(link, 5, link.limits.response_timeout_s)
            print(f"write cut after byte {cut}, {0.5 * gap:.0f} cycles of pause: response {answer.hex(' ')}")
            check(answer == bytes([0x5A, 0x02, 0xC0, 0x00, 0x00]), f"response {answer.hex(' ')} to the cut write, "
                                                                   f"5a 02 c0 00 00 expected")
            value, after = client.read_many([scratch, registers.lookup("usb.DISCARDS").address])
            check(value == 0x22222222, f"sys.SCRATCH 0x{value:08X} after the write completed with its own bytes")
            check(after == discards, f"DISCARDS moved from {discards} to {after}")
        else:
            # The client's resynchronization waits 2.1 times the limit and
            # sends a status request, whose bytes must not complete the write
            link.write(frame[:cut])
            status = client.resynchronize(gap)
            print(f"write cut after byte {cut}, resynchronized: status word 0x{status:08X}")
            check(status >> 16 & 1, f"status word 0x{status:08X} without the HOST_STICKY flag of the discard")
            names = ["sys.SCRATCH", "usb.DISCARDS", "usb.HOST_STICKY", "sys.TRIGGER_PERIOD"]
            value, after, sticky, period = client.read_many(registers.lookup(name).address for name in names)
            print(f"sys.SCRATCH 0x{value:08X}, DISCARDS {discards} to {after}, HOST_STICKY 0x{sticky:X}, "
                  f"TRIGGER_PERIOD {period}")
            check(value == 0x11111111, f"sys.SCRATCH 0x{value:08X}, the cut write's target must keep 0x11111111")
            check(after - discards == cut, f"DISCARDS rose by {after - discards}, {cut} bytes were cut")
            check(sticky & discard_bit, f"HOST_STICKY 0x{sticky:X} without DISCARD")
            check(period == args.period, f"TRIGGER_PERIOD {period}, {args.period} expected")
            client.write(registers.lookup("usb.HOST_STICKY").address, discard_bit)
    session.wait_periods(2)
    session.end()


# ---------------------------------------------------------------------------
# Live receiver on the forwarded datagrams
# ---------------------------------------------------------------------------

# The receiver ends on SIGINT with its summary. A background job ignores
# SIGINT and passes that on, so the child gets the default back.
def interruptible():
    signal.signal(signal.SIGINT, signal.SIG_DFL)


def start_receiver(args, out):
    log_path = out + ".log"
    with open(log_path, "w") as log:
        process = subprocess.Popen([*command("receiver", "receive"), "--port", os.environ["HUSSAR_UDP"], "--out", out,
                                    "--coarse-range", str(args.coarse), "--quiet"], stdout=log,
                                   stderr=subprocess.STDOUT, preexec_fn=interruptible)
    deadline = time.monotonic() + 30
    while time.monotonic() < deadline:
        with open(log_path) as log:
            if "receive: UDP port" in log.read():
                return process, log_path
        if process.poll() is not None:
            break
        time.sleep(0.05)
    fail(f"the receiver did not open its port, see {log_path}")
    return process, log_path


def stop_receiver(process, log_path):
    if process.poll() is None:
        process.send_signal(signal.SIGINT)
    try:
        code = process.wait(timeout=60)
    except subprocess.TimeoutExpired:
        process.kill()
        code = process.wait()
    with open(log_path) as log:
        output = log.read()
    for line in output.splitlines():
        print(f"  {line}")
    return code, output


def dropped_datagrams(log_path, limit_s=60):
    """Drop lines of the simulation log, once it holds its verdict."""
    deadline = time.monotonic() + limit_s
    while time.monotonic() < deadline:
        with open(log_path, errors="replace") as log:
            text = log.read()
        if re.search(r"^(PASS|FAIL)", text, re.MULTILINE):
            return re.findall(r"^link: dropped datagram (\d+) \((\w+), (\d+), (-?\d+), (-?\d+)\)", text, re.MULTILINE)
        time.sleep(0.2)
    fail(f"no verdict in {log_path} within {limit_s} s")
    return []


# The receiver binds its port before the relay connects, because the
# simulation runs on from the moment the client is accepted
def case_receive(args, drops):
    out = os.path.join(args.work, "received")
    process, log_path = start_receiver(args, out)
    session = Session(args)
    session.wait_periods(args.periods)
    session.end()
    code, output = stop_receiver(process, log_path)
    summary = {}
    if os.path.exists(os.path.join(out, "summary.json")):
        with open(os.path.join(out, "summary.json")) as listing:
            summary = json.load(listing)
    check(summary, "no summary.json from the receiver")
    lost = {name: summary.get(name) for name in ("packets_lost", "frames_lost", "aborts_lost", "status_lost")}

    if drops:
        found = dropped_datagrams(args.sim_log)
        print(f"dropped by the testbench: {found}")
        check(len(found) == len(drops), f"{len(found)} drop lines in the simulation log, {len(drops)} asked for")
        check({"data", "status"} <= {kind for _, kind, *_ in found}, "the drops hold no data or no status datagram")
        ends = [entry for entry in found if entry[1] == "data" and int(entry[3]) == args.height - 1
                and int(entry[4]) == args.width // 64 - 1]
        expected = {"packets_lost": sum(kind == "data" for _, kind, *_ in found),
                    "frames_lost": len(ends), "aborts_lost": sum(kind == "abort" for _, kind, *_ in found),
                    "status_lost": sum(kind == "status" for _, kind, *_ in found)}
        check(code == 1, f"receiver exit {code} with datagrams dropped, 1 expected")
        check(lost == expected, f"receiver losses {lost}, the testbench dropped {expected}")
        for index, kind, count, row, segment in found:
            if kind == "data":
                check(re.search(rf"^lost: .*trigger count {count}\b", output, re.MULTILINE),
                      f"no loss reported for the dropped datagram {index} (data, trigger count {count}, row {row})")
        return session

    check(code == 0, f"receiver exit {code} without drops, 0 expected")
    check(all(value == 0 for value in lost.values()), f"receiver losses {lost} without drops")
    with open(os.path.join(out, "frames.csv")) as listing:
        frames = [row for row in csv.DictReader(listing) if row["outcome"] == "complete"]
    _, scenes = e2e.read_scenes(args.scenes)
    compared = 0
    for row in frames:
        count = int(row["trigger_count"])
        expected = e2e.model_words(args.model, os.path.join(args.work, f"model_{count}"), scenes, count,
                                   args.height, args.coarse)
        if expected is None:
            fail(f"no model output for frame {count}")
            continue
        base = os.path.join(out, row["files"])
        images = {name: e2e.read_pgm(f"{base}_{name}.pgm")[0] for name in ("disparity", "valid", "reason")}
        for text in e2e.differences(f"frame {count}", expected, images)[:3]:
            fail(text)
        compared += 1
    print(f"compared: {compared} received frames with the model, bit for bit in disparity, validity and reason")
    check(compared >= args.periods // 2 - 2, f"{compared} frames compared over {args.periods} trigger periods")
    return session


# ---------------------------------------------------------------------------
# Errors reported by name
# ---------------------------------------------------------------------------

def case_errors(session):
    args = session.args

    # No device answers at this I2C address
    output = session.hussar("i2c-read", "--device", args.absent, "0x0040", expect=1)
    check(re.search(rf"I2C read of device 0x{args.absent:02X} register 0x0040, address byte: .*NACK", output),
          "the NACK is not reported with the device, register and command")
    output = session.hussar("sensor-setup", args.absent_file, expect=1)
    check(re.search(rf"{re.escape(args.absent_file)}:\d+: device 0x{args.absent:02X} register .*NACK", output),
          "the NACK of the setting file does not name the file, line and device")

    # A domain held in reset
    session.hussar("write", "usb.SYS_RESET", 0x08)
    output = session.hussar("domains", "sys", "core", "tx", expect=1)
    check(re.search(r"^core: in reset, .*RESET_STATUS 0x08 \(in reset: core\)", output, re.MULTILINE),
          "the domain in reset is not named with RESET_STATUS")
    check(re.search(r"^sys: ok$", output, re.MULTILINE) and re.search(r"^tx: ok$", output, re.MULTILINE),
          "the other domains are not reported ok")
    session.hussar("write", "usb.SYS_RESET", 0)
    session.wait_periods(4)
    output = session.hussar("domains", "core")
    check(re.search(r"^core: ok$", output, re.MULTILINE), "core is not ok after its release")

    # A domain without clock, the right PCLK stopped by the testbench
    if args.stop_us:
        session.wait_periods(max(0, int(args.stop_us * 1e-6 / session.period_s) + 2))
        output = session.hussar("domains", "pix_r", "sys", expect=1)
        check(re.search(r"^pix_r: timeout, .*BUS_CLEAN", output, re.MULTILINE),
              "the domain without clock is not named as timed out with BUS_CLEAN")
        check(re.search(r"^sys: ok$", output, re.MULTILINE), "sys is not reported ok beside it")
    output = session.hussar("domains", "core", final=True)
    check("the testbench counted 0 errors" in output, "the testbench error count is not 0")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

CASES = {
    "bringup": case_bringup,
    "bringup-range": case_bringup_range,
    "trace-top": case_trace_top,
    "trace": case_trace,
    "writes": case_writes,
    "gap-below": lambda session: case_gap(session, above=False),
    "gap-above": lambda session: case_gap(session, above=True),
    "receive": None,
    "receive-drops": None,
    "errors": case_errors,
}


def main():
    parser = argparse.ArgumentParser(description="One host package case against the testbench link, run by "
                                                 "link_run.py, which sets HUSSAR_LINK and HUSSAR_UDP.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--work", required=True)
    parser.add_argument("--coarse", type=int, required=True, help="COARSE_DISP of the build")
    parser.add_argument("--period", type=int, required=True, help="trigger period of the build in clk_sys cycles")
    parser.add_argument("--width", type=int, default=128)
    parser.add_argument("--height", type=int, default=64)
    parser.add_argument("--ring-words", type=int, default=65536, help="TRACE_RING_WORDS of the build")
    parser.add_argument("--request-gap", type=int, help="REQUEST_GAP_CYCLES of the build")
    parser.add_argument("--sensor", default="tests/cases/host/sensor_model.txt")
    parser.add_argument("--phy-reset-ms", type=float, default=0.01)
    parser.add_argument("--periods", type=int, default=8, help="trigger periods of a streaming window")
    parser.add_argument("--thresholds", type=lambda text: int(text, 0), default=0x0305)
    parser.add_argument("--absent", type=lambda text: int(text, 0), default=0x50, help="I2C address without device")
    parser.add_argument("--absent-file", default="tests/cases/host/sensor_absent.txt")
    parser.add_argument("--stop-us", type=int, default=0, help="time of +link_pclk_r_stop_us, 0 for none")
    parser.add_argument("--scenes", default="", help="scene folders of +scenes, comma-separated")
    parser.add_argument("--model", help="hussar_model tool")
    parser.add_argument("--sim-log", help="log of the simulation, for its drop lines")
    parser.add_argument("--drops", type=lambda text: [int(item) for item in text.split(",") if item], default=[],
                        help="indexes of +link_udp_drop, comma-separated")
    parser.add_argument("--time-scale", type=float, help="wall-clock seconds that one simulated second may take")
    parser.add_argument("--product", action="store_true", help="product build, trigger registers at reset values")
    parser.add_argument("--hussar-option", action="append", default=[], help="global option of every command")
    parser.add_argument("--command-limit", type=float, default=600, help="seconds that one command may take")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    started = time.monotonic()
    try:
        if args.case.startswith("receive"):
            session = case_receive(args, args.drops)
        else:
            session = Session(args)
            CASES[args.case](session)
        if session.relay.stray:
            fail(f"{session.relay.stray} bytes from the FPGA arrived while no command was connected")
    except (OSError, transport.TransportError, protocol.ProtocolError) as problem:
        fail(f"{type(problem).__name__}: {problem}")
    print(f"case {args.case}: {'PASS' if failures == 0 else f'FAIL, {failures} problems'}, "
          f"{time.monotonic() - started:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
