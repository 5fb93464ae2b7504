#!/usr/bin/env python3
# ===========================================================================
# link_smoke.py : raw-socket client of the testbench link mode
# ===========================================================================

import argparse
import os
import socket
import struct
import sys

BYTES_IN = 0x01
WAIT = 0x02
END = 0x03
BYTES_OUT = 0x81
WAITED = 0x82
ENDED = 0x83

ID = 0x0000
VERSION = 0x0004
SYS_RESET = 0x000C
RANGE = 0x0024
SYS_SCRATCH = 0x1000
SYS_CONTROL = 0x1004
TRIGGER_PERIOD = 0x1020
LATENCY_LIMIT = 0x1024
TRIGGER_ENABLE = 0x1028
TRIGGER_COUNT = 0x102C
TRIGGER_PRESET = 0x1030
THRESHOLDS = 0x3020
MAC_LOW = 0x4020
ADDRESSES = [0x4020, 0x4024, 0x4028, 0x402C, 0x4030, 0x4034, 0x4038]
ADDRESSES_AT_RESET = [0x00000001, 0x00000200, 0xC0A8010A, 0x13881388, 0xC0A80101, 0xFFFFFFFF, 0x0000FFFF]

US = 1000000


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------
# Link protocol and host protocol
# ---------------------------------------------------------------------------

class Link:
    def __init__(self, address, timeout_s):
        host, port = address.rsplit(":", 1)
        self.socket = socket.create_connection((host, int(port)), timeout=timeout_s)
        self.received = bytearray()
        self.tag = 0
        self.time_ps = 0

    def send(self, kind, payload=b""):
        self.socket.sendall(struct.pack("<BI", kind, len(payload)) + payload)

    def exact(self, size):
        data = bytearray()
        while len(data) < size:
            part = self.socket.recv(size - len(data))
            if not part:
                raise Failure("the testbench closed the connection")
            data += part
        return bytes(data)

    def message(self):
        kind, length = struct.unpack("<BI", self.exact(5))
        return kind, self.exact(length)

    # Bytes of the FPGA are kept for the next response until the awaited
    # message arrives
    def until(self, wanted):
        while True:
            kind, payload = self.message()
            if kind == BYTES_OUT:
                self.received += payload
            elif kind == wanted:
                return payload
            else:
                raise Failure(f"message 0x{kind:02x} while waiting for 0x{wanted:02x}")

    def wait(self, time_ps):
        self.send(WAIT, struct.pack("<Q", time_ps))
        self.time_ps = struct.unpack("<Q", self.until(WAITED))[0]
        return self.time_ps

    def end(self):
        self.send(END)
        return struct.unpack("<I", self.until(ENDED))[0]

    def take(self, size):
        while len(self.received) < size:
            kind, payload = self.message()
            if kind != BYTES_OUT:
                raise Failure(f"message 0x{kind:02x} while waiting for response bytes")
            self.received += payload
        data = bytes(self.received[:size])
        del self.received[:size]
        return data

    def request(self, command, payload):
        self.tag = (self.tag + 1) & 0xFF
        self.send(BYTES_IN, bytes([0xA5, command, self.tag, len(payload)]) + payload)
        header = self.take(5)
        if header[0] != 0x5A or header[1] != command or header[2] != self.tag:
            raise Failure(f"response header {header.hex()} to command 0x{command:02x} tag 0x{self.tag:02x}")
        return header[3], self.take(header[4])

    def read(self, address):
        status, data = self.request(0x01, struct.pack("<H", address))
        if status != 0 or len(data) != 4:
            raise Failure(f"read of 0x{address:04x}: status {status}, {len(data)} bytes")
        return struct.unpack("<I", data)[0]

    def write(self, address, value):
        status, data = self.request(0x02, struct.pack("<HI", address, value))
        if status != 0 or data:
            raise Failure(f"write of 0x{value:08x} to 0x{address:04x}: status {status}")


def expect(what, value, wanted):
    print(f"{what}: 0x{value:08x}")
    if value != wanted:
        raise Failure(f"{what} reads 0x{value:08x}, expected 0x{wanted:08x}")


def datagram(receiver, what):
    try:
        payload = receiver.recv(65536)
    except socket.timeout:
        raise Failure(f"no datagram {what}")
    if len(payload) < 16 or payload[0:2] != b"HS" or payload[2] != 2:
        raise Failure(f"datagram of {len(payload)} bytes {what} without the packet header")
    flags = payload[3]
    kind = "status" if flags & 4 else "abort" if flags & 2 else "data"
    count = struct.unpack(">I", payload[4:8])[0]
    print(f"datagram {what}: {kind} packet of frame {count}, {len(payload)} bytes")


# ---------------------------------------------------------------------------
# Writes that the testbench follows
# ---------------------------------------------------------------------------

def frames(link, period_ps, number):
    link.wait(number * period_ps)


def hold(link, mask, time_ps):
    link.write(SYS_RESET, mask)
    link.wait(time_ps)
    link.write(SYS_RESET, 0)


# Every kind of write whose effect the testbench models, each with frames
# after it
def writes(link, period_ps, cycles):
    link.write(THRESHOLDS, 0x0305)
    frames(link, period_ps, 4)
    count = link.read(TRIGGER_COUNT)
    link.write(TRIGGER_PRESET, count + 1000)
    link.write(SYS_CONTROL, 0x2)
    frames(link, period_ps, 4)
    link.write(TRIGGER_PERIOD, cycles + cycles // 5)
    frames(link, period_ps, 4)
    link.write(TRIGGER_PERIOD, cycles)
    for address, value in zip(ADDRESSES, ADDRESSES_AT_RESET):
        link.write(address, ~value & 0xFFFFFFFF)
    frames(link, period_ps, 4)
    for address, value in zip(ADDRESSES, ADDRESSES_AT_RESET):
        link.write(address, value)
    frames(link, period_ps, 3)
    link.write(MAC_LOW, 0x00000042)
    hold(link, 0x10, 5 * US)
    frames(link, period_ps, 4)
    hold(link, 0x08, 5 * US)
    frames(link, period_ps, 4)
    hold(link, 0x40, 20 * US)
    hold(link, 0x04, 2 * US)
    frames(link, period_ps, 3)
    latency = link.read(LATENCY_LIMIT)
    hold(link, 0x02, 5 * US)
    link.write(TRIGGER_ENABLE, 0)
    link.write(TRIGGER_PERIOD, cycles)
    link.write(LATENCY_LIMIT, latency)
    link.write(TRIGGER_ENABLE, 1)
    frames(link, period_ps, 5)
    link.write(SYS_RESET, 0x01)
    link.wait(1 * US)
    link.write(SYS_SCRATCH, 0x600D0001)
    frames(link, period_ps, 2)


# ---------------------------------------------------------------------------
# Smoke test
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Smoke test of the testbench link mode, run by link_run.py")
    parser.add_argument("--coarse", type=int, default=8, help="COARSE_DISP of the build")
    parser.add_argument("--period", type=int, default=25000, help="trigger period of the build in clk_sys cycles")
    parser.add_argument("--thresholds", type=lambda text: int(text, 0),
                        help="THRESHOLDS value written after the smoke test, then four trigger periods")
    parser.add_argument("--writes", action="store_true", help="every modeled kind of write after the smoke test")
    parser.add_argument("--timeout", type=float, default=60.0, help="wall-clock limit of each wait in seconds")
    args = parser.parse_args()
    period_ps = args.period * 8000

    receiver = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    receiver.bind(("127.0.0.1", int(os.environ["HUSSAR_UDP"])))
    receiver.settimeout(args.timeout)
    link = Link(os.environ["HUSSAR_LINK"], args.timeout)
    try:
        expect("ID", link.read(ID), 0x48535052)
        version = link.read(VERSION)
        print(f"VERSION: 0x{version:08x}, map revision {version >> 16}, design {version >> 8 & 0xFF}.{version & 0xFF}")
        if version >> 16 < 3:
            raise Failure(f"VERSION 0x{version:08x} gives map revision {version >> 16}, RANGE needs 3 or later")
        expect("RANGE", link.read(RANGE), (4 * args.coarse - 1) << 16 | args.coarse)
        link.write(SYS_SCRATCH, 0x5A5AC3C3)
        expect("sys SCRATCH", link.read(SYS_SCRATCH), 0x5A5AC3C3)
        start = link.wait(0)
        end = link.wait(period_ps)
        print(f"waited {(end - start) / 1e6:.3f} us of simulated time, now {end / 1e6:.3f} us")
        if end - start < period_ps:
            raise Failure(f"a wait of {period_ps} ps ended after {end - start} ps")
        datagram(receiver, "after one trigger period")
        if args.thresholds is not None:
            link.write(THRESHOLDS, args.thresholds)
            frames(link, period_ps, 4)
        if args.writes:
            writes(link, period_ps, args.period)
            datagram(receiver, "after the writes")
        errors = link.end()
    except (Failure, OSError) as problem:
        print(f"FAIL: {problem}")
        return 1
    print(f"testbench: {errors} errors at {link.time_ps / 1e6:.3f} us")
    if errors:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
