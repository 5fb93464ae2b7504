#!/usr/bin/env python3
# ===========================================================================
# test_ftdi_transport.py : FtdiTransport on a stand-in, never run on a bridge
# ===========================================================================

import inspect
import os
import struct
import sys
import time

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "host"))
from hussar import protocol, transport  # noqa: E402

from pyftdi.ftdi import Ftdi  # noqa: E402

failures = 0
checks = 0


def check(condition, text):
    global failures, checks
    checks += 1
    if not condition:
        failures += 1
        print(f"FAIL  {text}")
    return condition


# ---------------------------------------------------------------------------
# Stand-in for pyftdi's Ftdi
# ---------------------------------------------------------------------------

# Every call is bound to the signature of pyftdi's own method, so a call
# that the real class would refuse fails here too
class FakeFtdi:
    BitMode = Ftdi.BitMode

    def __init__(self, device=None, fail_on=None):
        self.calls = []
        self.device = device
        self.fail_on = fail_on
        self.sizes = []
        self.chunks = [1, 0, 3, 0, 0, 7, 2, 64]
        self.write_limit = None

    def record(self, name, *args):
        inspect.signature(getattr(Ftdi, name)).bind(None, *args)
        self.calls.append((name, args))
        if name == self.fail_on:
            raise OSError(f"{name} refused by the stand-in")

    def open_from_url(self, url):
        self.record("open_from_url", url)

    def set_bitmode(self, bitmask, mode):
        self.record("set_bitmode", bitmask, mode)

    def set_latency_timer(self, latency):
        self.record("set_latency_timer", latency)

    def read_data_set_chunksize(self, chunksize=0):
        self.record("read_data_set_chunksize", chunksize)

    def write_data_set_chunksize(self, chunksize=0):
        self.record("write_data_set_chunksize", chunksize)

    def set_flowctrl(self, flowctrl):
        self.record("set_flowctrl", flowctrl)

    def purge_buffers(self):
        self.record("purge_buffers")
        if self.device:
            self.device.purge()

    def write_data(self, data):
        self.record("write_data", bytes(data))
        count = len(data) if self.write_limit is None else min(self.write_limit, len(data))
        if self.device and count:
            self.device.take(bytes(data[:count]))
        return count

    def read_data(self, size):
        self.record("read_data", size)
        self.sizes.append(size)
        if not self.device:
            return b""
        chunk = self.chunks[len(self.sizes) % len(self.chunks)]
        return self.device.give(min(size, chunk))

    def close(self, freeze=False):
        self.record("close")


# Host port: requests parsed as the interface document frames them, and
# responses queued for read_data
class HostPort:
    def __init__(self):
        self.registers = {0x0000: 0x48535052, 0x0030: 600000, 0x1000: 0}
        self.memory = {}
        self.incoming = bytearray()
        self.outgoing = bytearray()
        self.silent = False
        self.swap_tags = False

    def take(self, data):
        self.incoming += data
        while len(self.incoming) >= 4 and len(self.incoming) >= 4 + self.incoming[3]:
            if self.incoming[0] != 0xA5:
                del self.incoming[0]
                continue
            command, tag, length = self.incoming[1], self.incoming[2], self.incoming[3]
            payload = bytes(self.incoming[4:4 + length])
            del self.incoming[:4 + length]
            if not self.silent:
                self.answer(command, tag, payload)

    def answer(self, command, tag, payload):
        if self.swap_tags:
            tag ^= 0x80
        if command == 0x01:
            address = struct.unpack("<H", payload)[0]
            if address in self.registers:
                self.outgoing += bytes([0x5A, command, tag, 0, 4]) + struct.pack("<I", self.registers[address])
            else:
                self.outgoing += bytes([0x5A, command, tag, 0x04, 0])
        elif command == 0x02:
            address, value = struct.unpack("<HI", payload)
            self.registers[address] = value
            self.outgoing += bytes([0x5A, command, tag, 0, 0])
        elif command == 0x03:
            address, count = struct.unpack("<IH", payload)
            words = [self.memory.get(address + 4 * index, 0) for index in range(count)]
            self.outgoing += bytes([0x5A, command, tag, 0]) + struct.pack("<H", count)
            self.outgoing += struct.pack(f"<{count}I", *words) + bytes([0])
        elif command == 0x04:
            self.outgoing += bytes([0x5A, command, tag, 0, 4]) + struct.pack("<I", 0x00010000)

    def give(self, size):
        data = bytes(self.outgoing[:size])
        del self.outgoing[:size]
        return data

    def purge(self):
        self.outgoing.clear()


def opened(device=None, **options):
    fake = FakeFtdi(device, **options)
    return transport.FtdiTransport("ftdi://ftdi:232h/1", ftdi=fake), fake


def names(fake):
    return [name for name, _ in fake.calls]


# ---------------------------------------------------------------------------
# Opening the bridge
# ---------------------------------------------------------------------------

def test_open():
    link, fake = opened()
    expected = [("open_from_url", ("ftdi://ftdi:232h/1",)), ("set_bitmode", (0xFF, Ftdi.BitMode.RESET)),
                ("set_bitmode", (0xFF, Ftdi.BitMode.SYNCFF)), ("set_latency_timer", (2,)),
                ("read_data_set_chunksize", (0x10000,)), ("write_data_set_chunksize", (0x10000,)),
                ("set_flowctrl", ("hw",)), ("purge_buffers", ())]
    check(fake.calls == expected, f"open calls {fake.calls}, expected {expected}")
    check(int(Ftdi.BitMode.SYNCFF) == 0x40, f"pyftdi's SYNCFF is 0x{int(Ftdi.BitMode.SYNCFF):02X}, 0x40 expected")
    limits = link.limits
    check((limits.response_timeout_s, limits.poll_pause_s, limits.max_polls) == (1.0, 1e-3, 2000),
          f"bridge limits {limits}")
    link.close()
    link.close()
    check(names(fake).count("close") == 1, "close reaches the device once")

    for step in ("open_from_url", "set_bitmode", "set_flowctrl", "purge_buffers"):
        try:
            opened(fail_on=step)
            check(False, f"a refused {step} raised nothing")
        except transport.TransportError as error:
            check("ftdi://ftdi:232h/1" in str(error), f"the error of a refused {step} does not name the URL: {error}")
            check(not isinstance(error, transport.TransportClosed), f"a refused {step} raised {type(error).__name__}")


# The real class without a bridge: the lazy import works and the failed
# open is a transport error naming the URL
def test_no_bridge():
    try:
        transport.FtdiTransport("ftdi://ftdi:232h/1")
        check(False, "a bridge opened on a machine without one")
    except transport.TransportError as error:
        check("cannot open the bridge at ftdi://ftdi:232h/1" in str(error), f"no-bridge error: {error}")


# ---------------------------------------------------------------------------
# Byte transfer
# ---------------------------------------------------------------------------

def test_write():
    device = HostPort()
    link, fake = opened(device)
    fake.write_limit = 3
    frame = bytes([0xA5, 0x02, 0x07, 0x06, 0x00, 0x10, 1, 2, 3, 4])
    link.write(frame)
    pieces = [args[0] for name, args in fake.calls if name == "write_data"]
    check(b"".join(piece[:3] for piece in pieces) == frame and len(pieces) == 4,
          f"a write taken 3 bytes at a time went out as {pieces}")
    check(device.registers.get(0x1000) == 0x04030201, "the write did not reach the host port whole")

    fake.write_limit = 0
    try:
        link.write(b"\xA5")
        check(False, "a bridge that takes no byte raised nothing")
    except transport.TransportError as error:
        check("took no byte" in str(error), f"error of a stuck write: {error}")

    fake.write_limit = None
    fake.fail_on = "write_data"
    try:
        link.write(b"\xA5")
        check(False, "a failed write_data raised nothing")
    except transport.TransportClosed:
        pass


def test_read():
    device = HostPort()
    link, fake = opened(device)
    device.outgoing += bytes(range(20))
    data = link.read(16, 1.0)
    check(data == bytes(range(len(data))) and 0 < len(data) <= 16,
          f"a read returned {data.hex()}, the first bytes of the device expected")
    check(all(size == 16 for size in fake.sizes), f"read_data sizes {set(fake.sizes)}, 16 expected")
    rest = bytearray(data)
    while len(rest) < 20:
        rest += link.read(20 - len(rest), 1.0)
    check(bytes(rest) == bytes(range(20)), "partial reads lost or reordered bytes")

    # Nothing to read: the timeout passes with a pause between empty calls
    fake.sizes.clear()
    started = time.monotonic()
    data = link.read(4, 0.05)
    elapsed = time.monotonic() - started
    check(data == b"", f"an empty bridge returned {data.hex()}")
    check(0.05 <= elapsed < 0.5, f"an empty read of 50 ms took {elapsed * 1e3:.1f} ms")
    check(len(fake.sizes) <= 0.05 / transport.FtdiTransport.IDLE_SLEEP_S + 2,
          f"{len(fake.sizes)} read_data calls in 50 ms, the idle sleep is 100 us")

    fake.fail_on = "read_data"
    try:
        link.read(4, 0.01)
        check(False, "a failed read_data raised nothing")
    except transport.TransportClosed:
        pass


def test_purge_and_pause():
    device = HostPort()
    link, fake = opened(device)
    device.outgoing += b"\x5A\x01"
    link.purge()
    check(names(fake)[-1] == "purge_buffers" and not device.outgoing, "purge did not reach purge_buffers")
    started = time.monotonic()
    link.pause(0.02)
    check(time.monotonic() - started >= 0.02, "a pause of 20 ms was shorter")
    fake.fail_on = "purge_buffers"
    try:
        link.purge()
        check(False, "a failed purge raised nothing")
    except transport.TransportClosed:
        pass


# ---------------------------------------------------------------------------
# Protocol client over the transport
# ---------------------------------------------------------------------------

def test_client():
    device = HostPort()
    link, fake = opened(device)
    link.limits.response_timeout_s = 0.05
    client = protocol.Client(link)
    check(client.read(0x0000) == 0x48535052, "ID read through partial reads")
    client.write(0x1000, 0xCAFE0001)
    check(client.read(0x1000) == 0xCAFE0001, "SCRATCH written and read back")
    values = client.read_many([0x0000, 0x1000] * 6)
    check(values == [0x48535052, 0xCAFE0001] * 6, "twelve reads in flight")
    requests = [bytes(args[0]) for name, args in fake.calls if name == "write_data"]
    first = requests[0]
    check(first == bytes([0xA5, 0x01, 0x00, 0x02, 0x00, 0x00]), f"read request framed as {first.hex(' ')}")

    device.memory = {0x600000 + 4 * index: index * 0x00010003 & 0xFFFFFFFF for index in range(70000)}
    words = client.block_read(0x600000, 70000)
    check(np.array_equal(words, (np.arange(70000, dtype=np.uint64) * 0x00010003 & 0xFFFFFFFF).astype(np.uint32)),
          "block read of 70,000 words split at 65,535")
    blocks = [struct.unpack("<IH", args[0][4:10]) for name, args in fake.calls
              if name == "write_data" and args[0][1] == 0x03]
    check(blocks == [(0x600000, 65535), (0x600000 + 4 * 65535, 70000 - 65535)], f"block requests {blocks}")
    try:
        client.read(0x0044)
        check(False, "bad address raised nothing")
    except protocol.BadAddress as error:
        check("0x0044" in str(error), f"BadAddress does not name the address: {error}")

    # No response within the limit
    device.silent = True
    started = time.monotonic()
    try:
        client.read(0x0000)
        check(False, "a lost response raised nothing")
    except protocol.LostResponse as error:
        elapsed = time.monotonic() - started
        check("read usb.ID (0x0000)" in str(error) and 0.05 <= elapsed < 0.5,
              f"LostResponse after {elapsed * 1e3:.0f} ms: {error}")
    try:
        client.read(0x0000)
        check(False, "a request after a lost response raised nothing")
    except protocol.OutOfSync:
        pass

    # Resynchronization: purge, a pause of 2.1 gaps, purge, status request
    device.silent = False
    device.outgoing += bytes([0x5A, 0x01, 0x33, 0x00])
    fake.calls.clear()
    started = time.monotonic()
    status = client.resynchronize(600000)
    elapsed = time.monotonic() - started
    check(status == 0x00010000, f"status word 0x{status:08X} after resynchronization")
    check(elapsed >= 2.1 * 600000 / 60e6, f"resynchronization paused {elapsed * 1e3:.1f} ms, 21 ms at least")
    sequence = [name for name in names(fake) if name != "read_data"]
    check(sequence[:3] == ["purge_buffers", "purge_buffers", "write_data"],
          f"resynchronization calls {sequence[:3]}, purge, purge, write expected")
    check(client.read(0x0000) == 0x48535052, "a read after resynchronization")

    device.swap_tags = True
    try:
        client.read(0x0000)
        check(False, "a wrong tag raised nothing")
    except protocol.TagMismatch:
        pass


def main():
    for test in (test_open, test_no_bridge, test_write, test_read, test_purge_and_pause, test_client):
        before = failures
        test()
        print(f"{'PASS' if failures == before else 'FAIL'}  {test.__name__}")
    print(f"{checks} checks, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
