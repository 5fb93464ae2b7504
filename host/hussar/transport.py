# ===========================================================================
# transport.py : byte transports to the host port
# ===========================================================================
import dataclasses
import socket
import struct
import time


class TransportError(Exception):
    pass


class TransportClosed(TransportError):
    pass


class TransportTimeout(TransportError):
    pass


@dataclasses.dataclass
class Limits:
    # response_timeout_s is wall-clock time without a byte of an expected
    # response, poll_pause_s is transport time between two polls
    response_timeout_s: float = 1.0
    poll_pause_s: float = 1e-3
    max_polls: int = 2000

    @property
    def poll_span_s(self):
        return self.poll_pause_s * self.max_polls


class Transport:
    limits: Limits

    def __init__(self):
        self.limits = Limits()

    def write(self, data):
        raise NotImplementedError

    def read(self, size, timeout_s):
        """Up to size bytes, waiting at most timeout_s for the first one; b"" when none came."""
        raise NotImplementedError

    def pause(self, seconds):
        raise NotImplementedError

    def purge(self):
        raise NotImplementedError

    def close(self):
        pass

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()


# ---------------------------------------------------------------------------
# FT232H in 245 synchronous FIFO mode
# ---------------------------------------------------------------------------

class FtdiTransport(Transport):
    LATENCY_MS = 2
    CHUNK_BYTES = 0x10000
    IDLE_SLEEP_S = 100e-6

    def __init__(self, url, ftdi=None):
        super().__init__()
        self.limits = Limits(response_timeout_s=1.0, poll_pause_s=1e-3, max_polls=2000)
        if ftdi is None:
            try:
                from pyftdi.ftdi import Ftdi
            except ImportError as problem:
                raise TransportError(f"the bridge transport needs pyftdi ({problem}); "
                                     "install it with pip install ./host[ftdi]") from None
            ftdi = Ftdi()
        self.ftdi = ftdi
        bitmode = type(ftdi).BitMode
        try:
            ftdi.open_from_url(url)
        except Exception as problem:
            raise TransportError(f"cannot open the bridge at {url}: {problem}") from None

        # The FIFO mode takes effect only from the reset bit mode
        try:
            ftdi.set_bitmode(0xFF, bitmode.RESET)
            ftdi.set_bitmode(0xFF, bitmode.SYNCFF)
            ftdi.set_latency_timer(self.LATENCY_MS)
            ftdi.read_data_set_chunksize(self.CHUNK_BYTES)
            ftdi.write_data_set_chunksize(self.CHUNK_BYTES)
            ftdi.set_flowctrl("hw")
            ftdi.purge_buffers()
        except Exception as problem:
            self.close()
            raise TransportError(f"cannot set the bridge at {url} to synchronous FIFO mode: {problem}") from None

    def write(self, data):
        sent = 0
        try:
            while sent < len(data):
                count = self.ftdi.write_data(data[sent:])
                if count <= 0:
                    raise TransportError(f"bridge took no byte of {len(data) - sent}")
                sent += count
        except TransportError:
            raise
        except Exception as problem:
            raise TransportClosed(f"bridge write failed: {problem}") from None

    def read(self, size, timeout_s):
        deadline = time.monotonic() + timeout_s
        while True:
            try:
                data = self.ftdi.read_data(size)
            except Exception as problem:
                raise TransportClosed(f"bridge read failed: {problem}") from None
            if data or time.monotonic() >= deadline:
                return bytes(data)
            time.sleep(self.IDLE_SLEEP_S)

    def pause(self, seconds):
        time.sleep(seconds)

    def purge(self):
        try:
            self.ftdi.purge_buffers()
        except Exception as problem:
            raise TransportClosed(f"bridge purge failed: {problem}") from None

    def close(self):
        if self.ftdi is not None:
            try:
                self.ftdi.close()
            finally:
                self.ftdi = None


# ---------------------------------------------------------------------------
# Socket of the top-level testbench in link mode
# ---------------------------------------------------------------------------

LINK_DATA       = 0x01
LINK_WAIT       = 0x02
LINK_END        = 0x03
LINK_RECEIVED   = 0x81
LINK_WAITED     = 0x82
LINK_ENDED      = 0x83
LINK_HEADER     = struct.Struct("<BI")


class LinkTransport(Transport):
    """Simulation link. time_scale is the wall-clock seconds that one simulated second may take."""

    TIME_SCALE = 20000.0
    RESPONSE_SIM_S = 2e-3
    MIN_RESPONSE_S = 60.0

    def __init__(self, host, port, time_scale=None):
        super().__init__()
        self.time_scale = time_scale or self.TIME_SCALE
        self.limits = Limits(response_timeout_s=max(self.MIN_RESPONSE_S, self.RESPONSE_SIM_S * self.time_scale),
                             poll_pause_s=10e-6, max_polls=2000)
        self.received = bytearray()
        self.incoming = bytearray()
        self.waited_ps = None
        self.error_count = None
        self.simulated_ps = 0
        try:
            self.socket = socket.create_connection((host, port), timeout=self.limits.response_timeout_s)
        except OSError as problem:
            raise TransportError(f"cannot connect to the simulation link at {host}:{port}: {problem}") from None
        self.socket.setsockopt(socket.IPPROTO_TCP, socket.TCP_NODELAY, 1)

    def send(self, kind, payload=b""):
        if self.socket is None:
            raise TransportClosed("simulation link already ended")
        try:
            self.socket.sendall(LINK_HEADER.pack(kind, len(payload)) + payload)
        except OSError as problem:
            raise TransportClosed(f"simulation link: {problem}") from None

    def receive(self, timeout_s):
        """Take one message from the socket into the buffers, False when none arrived in time."""
        while True:
            if len(self.incoming) >= LINK_HEADER.size:
                kind, length = LINK_HEADER.unpack_from(self.incoming)
                if len(self.incoming) >= LINK_HEADER.size + length:
                    payload = bytes(self.incoming[LINK_HEADER.size:LINK_HEADER.size + length])
                    del self.incoming[:LINK_HEADER.size + length]
                    self.take(kind, payload)
                    return True
            if self.socket is None:
                raise TransportClosed("simulation link already ended")
            self.socket.settimeout(max(timeout_s, 1e-3))
            try:
                chunk = self.socket.recv(1 << 16)
            except socket.timeout:
                return False
            except OSError as problem:
                raise TransportClosed(f"simulation link: {problem}") from None
            if not chunk:
                raise TransportClosed("simulation link closed by the testbench")
            self.incoming += chunk

    def take(self, kind, payload):
        if kind == LINK_RECEIVED:
            self.received += payload
        elif kind == LINK_WAITED and len(payload) == 8:
            self.waited_ps = struct.unpack("<Q", payload)[0]
            self.simulated_ps = self.waited_ps
        elif kind == LINK_ENDED and len(payload) == 4:
            self.error_count = struct.unpack("<I", payload)[0]
        else:
            raise TransportError(f"simulation link: message 0x{kind:02X} with {len(payload)} bytes unexpected")

    def write(self, data):
        self.send(LINK_DATA, bytes(data))

    def read(self, size, timeout_s):
        deadline = time.monotonic() + timeout_s
        while not self.received:
            remaining = deadline - time.monotonic()
            if remaining <= 0 or not self.receive(remaining):
                if not self.received:
                    return b""
        data = bytes(self.received[:size])
        del self.received[:size]
        return data

    def pause(self, seconds):
        self.waited_ps = None
        self.send(LINK_WAIT, struct.pack("<Q", max(0, round(seconds * 1e12))))
        limit = self.limits.response_timeout_s + 4 * seconds * self.time_scale
        deadline = time.monotonic() + limit
        while self.waited_ps is None:
            remaining = deadline - time.monotonic()
            if remaining <= 0:
                raise TransportTimeout(f"simulation link: a wait of {seconds * 1e6:.1f} us simulated was not "
                                       f"answered within {limit:.0f} s")
            self.receive(remaining)

    def purge(self):
        while self.receive(0):
            pass
        self.received.clear()

    def end(self):
        """End the scenario and return the testbench's error count."""
        if self.socket is None:
            return self.error_count
        self.send(LINK_END)
        deadline = time.monotonic() + self.limits.response_timeout_s * 4
        while self.error_count is None:
            remaining = deadline - time.monotonic()
            if remaining <= 0:
                raise TransportTimeout("simulation link: no error count after the end message")
            try:
                self.receive(remaining)
            except TransportClosed:
                break
        self.socket.close()
        self.socket = None
        if self.error_count is None:
            raise TransportClosed("simulation link closed before it sent its error count")
        return self.error_count

    def close(self):
        if self.socket is not None:
            self.socket.close()
            self.socket = None
