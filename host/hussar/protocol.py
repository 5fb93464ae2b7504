# ===========================================================================
# protocol.py : host protocol client with tags and pipelining
# ===========================================================================
import collections
import struct

import numpy as np

from . import registers

SYNC_REQUEST  = 0xA5
SYNC_RESPONSE = 0x5A

READ       = 0x01
WRITE      = 0x02
BLOCK_READ = 0x03
STATUS     = 0x04

COMMAND_NAMES = {READ: "read", WRITE: "write", BLOCK_READ: "block read", STATUS: "status request"}

MAX_IN_FLIGHT   = 8
MAX_BLOCK_WORDS = 65535
SDRAM_BYTES     = 64 << 20
USB_CLOCK_HZ    = 60e6
RESET_SETTLE_S  = 1e-6

SYS_RESET   = registers.domain_register("usb", "SYS_RESET").address
REQUEST_GAP = registers.domain_register("usb", "REQUEST_GAP")


# ---------------------------------------------------------------------------
# Errors
# ---------------------------------------------------------------------------

class ProtocolError(Exception):
    def __init__(self, request, detail):
        self.request = request
        self.detail = detail
        super().__init__(f"{request}: {detail}")


class StatusError(ProtocolError):
    code = None
    meaning = ""

    def __init__(self, request, detail=None):
        super().__init__(request, detail or f"status 0x{self.code:02X}, {self.meaning}")


class Timeout(StatusError):
    code = 0x01
    meaning = "timeout, the domain did not answer within 1,024 clk_usb cycles"


class InReset(StatusError):
    code = 0x02
    meaning = "in reset, the domain is held in reset"


class BadCommand(StatusError):
    code = 0x03
    meaning = "bad command, unknown command or wrong payload length"


class BadAddress(StatusError):
    code = 0x04
    meaning = "bad address, outside the map, misaligned or read-only"


class NotSupported(StatusError):
    code = 0x05
    meaning = "not supported"


class Busy(StatusError):
    code = 0x06
    meaning = "busy, a trace capture runs"


class UnknownStatus(StatusError):
    meaning = "a status code outside the protocol"

    def __init__(self, request, code):
        self.code = code
        super().__init__(request)


STATUS_ERRORS = {error.code: error for error in (Timeout, InReset, BadCommand, BadAddress, NotSupported, Busy)}


class LostResponse(ProtocolError):
    pass


class TagMismatch(ProtocolError):
    pass


class BadFrame(ProtocolError):
    pass


class ShortBlock(ProtocolError):
    def __init__(self, request, detail, words):
        self.words = words
        super().__init__(request, detail)


TRAILER_MEANINGS = {
    0x01: "timeout, no word for 1,024 clk_usb cycles",
    0x02: "in reset, clk_sys was reset during the read",
    0x06: "busy, a trace capture was armed during the read",
}


class Trailer(ProtocolError):
    def __init__(self, request, code, words):
        self.code = code
        self.words = words
        meaning = TRAILER_MEANINGS.get(code, "a code outside the protocol")
        super().__init__(request, f"trailer 0x{code:02X} ({meaning}), the words after the early end are zero")


class OutOfSync(ProtocolError):
    pass


def status_error(request, code):
    error = STATUS_ERRORS.get(code)
    return error(request) if error else UnknownStatus(request, code)


# ---------------------------------------------------------------------------
# Requests
# ---------------------------------------------------------------------------

class Request:
    def __init__(self, command, address=0, value=0, count=0):
        self.command = command
        self.address = address
        self.value = value
        self.count = count
        self.tag = None

    @classmethod
    def read(cls, address):
        return cls(READ, address)

    @classmethod
    def write(cls, address, value):
        return cls(WRITE, address, value & 0xFFFFFFFF)

    @classmethod
    def block(cls, address, count):
        return cls(BLOCK_READ, address, count=count)

    @classmethod
    def status(cls):
        return cls(STATUS)

    def frame(self):
        if self.command == READ:
            payload = struct.pack("<H", self.address)
        elif self.command == WRITE:
            payload = struct.pack("<HI", self.address, self.value)
        elif self.command == BLOCK_READ:
            payload = struct.pack("<IH", self.address, self.count)
        else:
            payload = b""
        return bytes([SYNC_REQUEST, self.command, self.tag, len(payload)]) + payload

    def __str__(self):
        tag = "untagged" if self.tag is None else f"tag 0x{self.tag:02X}"
        if self.command in (READ, WRITE):
            register = registers.BY_ADDRESS.get(self.address)
            name = register.qualified if register else "unmapped"
            text = f"{COMMAND_NAMES[self.command]} {name} (0x{self.address:04X})"
            if self.command == WRITE:
                text += f" = 0x{self.value:08X}"
            return f"{text}, {tag}"
        if self.command == BLOCK_READ:
            return f"block read of {self.count} words at 0x{self.address:08X}, {tag}"
        return f"status request, {tag}"


# ---------------------------------------------------------------------------
# Client
# ---------------------------------------------------------------------------

class Client:
    def __init__(self, transport, log=None):
        self.transport = transport
        self.limits = transport.limits
        self.log = log
        self.next_tag = 0
        self.pending = collections.deque()
        self.buffer = bytearray()
        self.in_sync = True
        self.request_gap = None

    # Sending
    def send(self, request):
        if not self.in_sync:
            raise OutOfSync(request, "the client lost the response stream, resynchronize first")
        request.tag = self.next_tag
        self.next_tag = (self.next_tag + 1) & 0xFF
        frame = request.frame()
        if self.log:
            self.log(f"> {request}: {frame.hex(' ')}")
        self.transport.write(frame)
        self.pending.append(request)

    def transact(self, requests):
        """Results of the requests in order, with up to MAX_IN_FLIGHT requests sent ahead.

        A status error stops further sending, collects the responses already
        requested and is then raised. A broken response stream is raised at
        once and leaves the client out of sync.
        """
        requests = list(requests)
        for request in requests:
            if request.command == WRITE and request.address == SYS_RESET and request.value & 1:
                raise ValueError("SYS_RESET bit 0 resets the host port, use reset_host_port()")
        results = []
        failure = None
        sent = 0
        while len(results) < sent or (sent < len(requests) and failure is None):
            while failure is None and sent < len(requests) and len(self.pending) < MAX_IN_FLIGHT:
                self.send(requests[sent])
                sent += 1
            try:
                results.append(self.receive())
            except (StatusError, Trailer, ShortBlock) as error:
                if not self.in_sync:
                    raise
                results.append(error)
                failure = failure or error
        if failure is not None:
            raise failure
        return results

    def read(self, address):
        return self.transact([Request.read(address)])[0]

    def write(self, address, value):
        self.transact([Request.write(address, value)])

    def read_many(self, addresses):
        return self.transact(Request.read(address) for address in addresses)

    def write_many(self, pairs):
        self.transact(Request.write(address, value) for address, value in pairs)

    def status(self):
        return self.transact([Request.status()])[0]

    def block_read(self, address, count):
        """count words from SDRAM byte address, in requests of at most MAX_BLOCK_WORDS words."""
        if address % 4 or count < 0 or address + 4 * count > SDRAM_BYTES:
            raise ValueError(f"block read of {count} words at 0x{address:08X} is outside the SDRAM")
        requests = []
        for start in range(0, count, MAX_BLOCK_WORDS):
            requests.append(Request.block(address + 4 * start, min(MAX_BLOCK_WORDS, count - start)))
        blocks = self.transact(requests)
        return np.concatenate(blocks) if blocks else np.zeros(0, dtype="<u4")

    # Receiving
    def need(self, size, request, started):
        while len(self.buffer) < size:
            data = self.transport.read(max(size - len(self.buffer), 4096), self.limits.response_timeout_s)
            if not data:
                self.in_sync = False
                if request.command == BLOCK_READ and started:
                    words = np.frombuffer(bytes(self.buffer[6:6 + (len(self.buffer) - 6) // 4 * 4]), dtype="<u4")
                    raise ShortBlock(request, f"the response stopped after {len(self.buffer)} bytes, "
                                              f"{size} expected", words.copy())
                state = "cut after {} bytes".format(len(self.buffer)) if started else "lost"
                raise LostResponse(request, f"response {state}, nothing received for "
                                            f"{self.limits.response_timeout_s:g} s")
            self.buffer += data

    def take(self, size):
        data = bytes(self.buffer[:size])
        del self.buffer[:size]
        return data

    def receive(self):
        request = self.pending[0]
        self.need(4, request, started=bool(self.buffer))
        sync, command, tag, status = self.buffer[:4]
        if sync != SYNC_RESPONSE:
            self.in_sync = False
            raise BadFrame(request, f"byte 0x{sync:02X} where the response sync byte was expected")
        if command != request.command or tag != request.tag:
            self.in_sync = False
            later = [other for other in self.pending if other.tag == tag and other.command == command]
            reason = f"tag out of order, the response belongs to {later[0]}" if later else "no request matches"
            raise TagMismatch(request, f"response command 0x{command:02X} tag 0x{tag:02X}, {reason}")
        if request.command == BLOCK_READ:
            result = self.receive_block(request, status)
        else:
            result = self.receive_frame(request, status)
        self.pending.popleft()
        if isinstance(result, Exception):
            raise result
        return result

    def receive_frame(self, request, status):
        self.need(5, request, True)
        length = self.buffer[4]
        expected = 4 if status == 0 and request.command in (READ, STATUS) else 0
        if length != expected:
            self.in_sync = False
            raise BadFrame(request, f"status 0x{status:02X} with {length} payload bytes, {expected} expected")
        self.need(5 + length, request, True)
        frame = self.take(5 + length)
        if self.log:
            self.log(f"< {request}: {frame.hex(' ')}")
        if status != 0:
            return status_error(request, status)
        return struct.unpack_from("<I", frame, 5)[0] if length else None

    def receive_block(self, request, status):
        self.need(6, request, True)
        count = struct.unpack_from("<H", self.buffer, 4)[0]
        if status != 0:
            frame = self.take(6)
            if self.log:
                self.log(f"< {request}: {frame.hex(' ')}")
            if count != 0:
                self.in_sync = False
                return BadFrame(request, f"status 0x{status:02X} with count {count}, 0 expected")
            return status_error(request, status)
        self.need(6 + 4 * count + 1, request, True)
        frame = self.take(6 + 4 * count + 1)
        if self.log:
            self.log(f"< {request}: {frame[:6].hex(' ')} ... trailer {frame[-1]:02X}")
        words = np.frombuffer(frame[6:-1], dtype="<u4").copy()
        if count != request.count:
            return ShortBlock(request, f"count {count} in the response, {request.count} requested", words)
        if frame[-1] != 0:
            return Trailer(request, frame[-1], words)
        return words

    # Recovery
    def read_request_gap(self):
        self.request_gap = self.read(REQUEST_GAP.address)
        return self.request_gap

    def resynchronize(self, gap_cycles=None):
        """Drain, wait twice the request gap, then find the response to a status request.

        Without a gap read from the device the product's reset value is
        used, which is the longest of the builds.
        """
        gap = gap_cycles or self.request_gap or REQUEST_GAP.reset
        self.pending.clear()
        self.buffer.clear()
        self.transport.purge()
        self.transport.pause(2.1 * gap / USB_CLOCK_HZ)
        self.transport.purge()
        self.in_sync = True

        request = Request.status()
        self.send(request)
        pattern = bytes([SYNC_RESPONSE, STATUS, request.tag])
        while True:
            self.need(len(pattern), request, started=False)
            found = self.buffer.find(pattern)
            if found >= 0:
                del self.buffer[:found]
                break
            del self.buffer[:len(self.buffer) - len(pattern) + 1]
        return self.receive()

    def reset_host_port(self):
        """Write SYS_RESET bit 0 and resynchronize after the host port's reset."""
        if self.pending:
            raise OutOfSync(self.pending[0], "requests in flight before a host port reset")
        gap = self.request_gap or self.read_request_gap()
        request = Request.write(SYS_RESET, 1)
        self.send(request)
        self.receive()
        self.transport.pause(RESET_SETTLE_S)
        return self.resynchronize(gap)


def decode_status(word):
    return {"in_reset": word & 0xFF, "not_clean": (word >> 8) & 0xFF, "sticky": (word >> 16) & 1}
