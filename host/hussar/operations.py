# ===========================================================================
# operations.py : device operations over the protocol client
# ===========================================================================
import dataclasses
import ipaddress

import numpy as np

from . import protocol, registers

SYS_CLOCK_HZ = 125e6
USB_CLOCK_HZ = protocol.USB_CLOCK_HZ
MAP_REVISION = 4
ID_VALUE     = registers.domain_register("usb", "ID").reset

DOMAINS_WITH_REGISTERS = [name for name in registers.DOMAINS
                          if f"{name}.SCRATCH" in registers.BY_NAME]
CLEARABLE_DOMAINS = [name for name in registers.DOMAINS if f"{name}.CONTROL" in registers.BY_NAME]

# I2C_TIMING for the two bus speeds (LOW in 15:0, HIGH in 31:16)
I2C_TIMINGS = {100: 0x02710271, 400: 0x007D00BC}

COUNTERS = {
    "sys":   ["TRIGGER_COUNT", "FRAMES_L", "FRAMES_R", "DROPS_L", "DROPS_R", "UNTAGGED_L", "UNTAGGED_R",
              "LOSSES_L", "LOSSES_R", "PAIRS_REPLAYED", "PAIRS_PASSED", "UNPAIRED_L", "UNPAIRED_R"],
    "core":  ["FRAMES_DONE", "UNDERRUNS", "ABORTS", "LAST_FRAME", "TRACE_LOST"],
    "tx":    ["PAIRS_FORWARDED", "PACKETS_SENT", "ABORTS_SENT", "STATUS_PACKETS", "ROWS_BROKEN", "ARP_REPLIES",
              "ARP_DROPS"],
    "rx":    ["RX_FRAMES", "RX_FCS_ERRORS", "RX_DROPS", "ARP_REQUESTS"],
    "pix_l": ["FRAMES", "BAD_FRAMES", "OVERRUNS"],
    "pix_r": ["FRAMES", "BAD_FRAMES", "OVERRUNS"],
}

NO_ANSWER = (protocol.Timeout, protocol.InReset)


class CheckFailed(Exception):
    pass


class PollLimit(CheckFailed):
    pass


class I2cError(CheckFailed):
    pass


class MdioError(CheckFailed):
    pass


def register(name):
    try:
        return registers.lookup(name)
    except KeyError as problem:
        raise ValueError(problem.args[0]) from None


def address_of(name):
    return register(name).address


def bits_of(name, field):
    return register(name).field(field).mask


def domain_bits(value):
    return [registers.DOMAINS[index] for index in range(8) if value >> index & 1]


def domain_list(value):
    names = domain_bits(value)
    return ", ".join(names) if names else "none"


def parse_ip(text):
    try:
        return int(ipaddress.IPv4Address(text))
    except ValueError:
        raise ValueError(f"{text!r} is not an IPv4 address") from None


def format_ip(value):
    return str(ipaddress.IPv4Address(value))


def parse_mac(text):
    parts = text.replace("-", ":").split(":")
    if len(parts) != 6 or not all(len(part) == 2 for part in parts):
        raise ValueError(f"{text!r} is not a MAC address like 02:00:00:00:00:01")
    try:
        return int("".join(parts), 16)
    except ValueError:
        raise ValueError(f"{text!r} is not a MAC address like 02:00:00:00:00:01") from None


def format_mac(value):
    return ":".join(f"{value >> shift & 0xFF:02x}" for shift in range(40, -8, -8))


def parse_range(text):
    """Coarse range N from either N or a RANGE register value."""
    value = int(text, 0)
    if value > 0xFF:
        count, top = value & 0xFF, value >> 16 & 0x1FF
        if value & ~0x01FF00FF or top != 4 * count - 1:
            raise ValueError(f"RANGE value 0x{value:08X} does not hold N in 7:0 and 4N - 1 in 24:16")
        return count
    if value < 1:
        raise ValueError(f"coarse range {value}")
    return value


@dataclasses.dataclass
class Identity:
    id: int
    version: int
    range_value: int
    ring_base: int
    ring_end: int
    request_gap: int
    geometry: dict

    @property
    def coarse_range(self):
        return self.range_value & 0xFF

    @property
    def range_top(self):
        return self.range_value >> 16 & 0x1FF

    @property
    def map_revision(self):
        return self.version >> 16

    @property
    def design(self):
        return f"{self.version >> 8 & 0xFF}.{self.version & 0xFF}"

    @property
    def ring_words(self):
        return (self.ring_end - self.ring_base) // 4


@dataclasses.dataclass
class DomainResult:
    domain: str
    outcome: str
    detail: str = ""
    reset_status: int = None
    bus_clean: int = None

    @property
    def ok(self):
        return self.outcome == "ok"

    def __str__(self):
        text = f"{self.domain}: {self.outcome}"
        if self.detail:
            text += f", {self.detail}"
        if self.reset_status is not None:
            text += (f", RESET_STATUS 0x{self.reset_status:02X} (in reset: {domain_list(self.reset_status)}), "
                     f"BUS_CLEAN 0x{self.bus_clean:02X} (not clean: {domain_list(~self.bus_clean & 0xFF)})")
        return text


# ---------------------------------------------------------------------------
# Device
# ---------------------------------------------------------------------------

class Device:
    def __init__(self, client):
        self.client = client
        self.transport = client.transport
        self.limits = client.limits

    def read(self, name):
        return self.client.read(address_of(name))

    def write(self, name, value):
        self.client.write(address_of(name), value)

    def read_many(self, names):
        names = list(names)
        return dict(zip(names, self.client.read_many(address_of(name) for name in names)))

    def write_many(self, pairs):
        self.client.write_many((address_of(name), value) for name, value in pairs)

    def pause(self, seconds):
        self.transport.pause(seconds)

    def poll(self, name, done, what, tolerate=()):
        """Read name until done(value), with the poll limits of the transport."""
        value = None
        for _ in range(self.limits.max_polls):
            try:
                value = self.read(name)
                if done(value):
                    return value
            except tolerate as error:
                value = error
            self.pause(self.limits.poll_pause_s)
        seen = f"0x{value:08X}" if isinstance(value, int) else str(value)
        raise PollLimit(f"{what}: {name} still {seen} after {self.limits.max_polls} polls "
                        f"{self.limits.poll_pause_s * 1e6:g} us apart")

    # Identification
    def identify(self):
        names = ["usb.ID", "usb.VERSION", "usb.RANGE", "usb.TRACE_RING_BASE", "usb.TRACE_RING_END",
                 "usb.REQUEST_GAP"]
        values = self.client.read_many(address_of(name) for name in names)
        self.client.request_gap = values[5]
        geometry = {}
        for eye in ("pix_l", "pix_r"):
            try:
                value = self.read(f"{eye}.GEOMETRY")
                geometry[eye] = (value & 0x7FF, value >> 16 & 0x3FF)
            except NO_ANSWER as error:
                geometry[eye] = error
        return Identity(*values, geometry)

    def check_identity(self, identity, expected_range=None):
        if identity.id != ID_VALUE:
            raise CheckFailed(f"ID reads 0x{identity.id:08X}, 0x{ID_VALUE:08X} expected")
        if identity.map_revision < MAP_REVISION:
            raise CheckFailed(f"VERSION 0x{identity.version:08X} has map revision {identity.map_revision}, "
                              f"{MAP_REVISION} or later is needed for the ring bounds and the request gap")
        if identity.range_top != 4 * identity.coarse_range - 1:
            raise CheckFailed(f"RANGE 0x{identity.range_value:08X}: top {identity.range_top} is not "
                              f"4 x {identity.coarse_range} - 1")
        if expected_range is not None and identity.coarse_range != expected_range:
            raise CheckFailed(f"RANGE 0x{identity.range_value:08X} gives coarse range {identity.coarse_range}, "
                              f"the host is set up for {expected_range}")
        if not (identity.ring_base < identity.ring_end <= protocol.SDRAM_BYTES
                and identity.ring_base % 128 == 0 and identity.ring_end % 128 == 0):
            raise CheckFailed(f"trace ring bounds 0x{identity.ring_base:08X} to 0x{identity.ring_end:08X} "
                              f"are not 128-byte bounds within the SDRAM")
        if identity.request_gap == 0:
            raise CheckFailed("REQUEST_GAP reads 0")

    # Domain check
    def check_domain(self, domain, pattern=0x5A5A0001):
        address = address_of(f"{domain}.SCRATCH")
        try:
            self.client.write(address, pattern)
            value = self.client.read(address)
        except NO_ANSWER as error:
            reset_status, bus_clean = self.client.read_many([address_of("usb.RESET_STATUS"),
                                                             address_of("usb.BUS_CLEAN")])
            outcome = "in reset" if isinstance(error, protocol.InReset) else "timeout"
            return DomainResult(domain, outcome, f"SCRATCH {error.request}", reset_status, bus_clean)
        if value != pattern:
            return DomainResult(domain, "mismatch", f"SCRATCH reads 0x{value:08X}, 0x{pattern:08X} written")
        return DomainResult(domain, "ok")

    def check_domains(self, domains=None):
        return [self.check_domain(domain) for domain in domains or DOMAINS_WITH_REGISTERS]

    # I2C
    def i2c_bus(self, khz):
        self.write("sys.I2C_TIMING", I2C_TIMINGS[khz])

    def i2c_command(self, command, expect, what):
        status_bits = register("sys.I2C_STATUS")
        status = self.client.transact([protocol.Request.write(address_of("sys.I2C_COMMAND"), command),
                                       protocol.Request.read(status_bits.address)])[1]
        if status & 1:
            status = self.poll("sys.I2C_STATUS", lambda value: not value & 1, what)
        flags = status_bits.decode(status)
        text = f"{what}: command 0x{command:04X}, I2C_STATUS 0x{status:04X}"
        if flags["REJECTED"]:
            raise I2cError(f"{text}, REJECTED (a command while BUSY)")
        if flags["LOST"]:
            raise I2cError(f"{text}, LOST (arbitration or a line held low, bus released)")
        if flags["TIMEOUT"]:
            raise I2cError(f"{text}, TIMEOUT (SCL held low or SDA stuck, bus released)")
        if flags["NACK"]:
            self.i2c_stop(what)
            raise I2cError(f"{text}, NACK (no acknowledge, STOP sent)")
        if status & 0x3F != expect:
            raise I2cError(f"{text}, 0x{expect:02X} expected in 5:0")
        return status

    def i2c_stop(self, what):
        self.client.write(address_of("sys.I2C_COMMAND"), 0x0200)
        self.poll("sys.I2C_STATUS", lambda value: not value & 1, f"{what}: STOP")

    def i2c_address(self, device, address, what):
        self.i2c_command(0x0500 | device << 1, 0x20, f"{what}, address byte")
        self.i2c_command(0x0400 | address >> 8, 0x20, f"{what}, register high byte")
        self.i2c_command(0x0400 | address & 0xFF, 0x20, f"{what}, register low byte")

    def i2c_write(self, device, address, value):
        what = f"I2C write of device 0x{device:02X} register 0x{address:04X}"
        self.i2c_address(device, address, what)
        self.i2c_command(0x0600 | value, 0x00, f"{what}, data byte and STOP")

    def i2c_read(self, device, address):
        what = f"I2C read of device 0x{device:02X} register 0x{address:04X}"
        self.i2c_address(device, address, what)
        self.i2c_command(0x0501 | device << 1, 0x20, f"{what}, repeated START")
        status = self.i2c_command(0x1A00, 0x00, f"{what}, data byte, NACK and STOP")
        return status >> 8 & 0xFF

    def sensor_setup(self, settings):
        bus = None
        for setting in settings:
            if setting.bus_khz != bus:
                self.i2c_bus(setting.bus_khz)
                bus = setting.bus_khz
            try:
                self.i2c_write(setting.device, setting.address, setting.value)
                if setting.wait_ms:
                    self.pause(setting.wait_ms * 1e-3)
                if setting.mask:
                    value = self.i2c_read(setting.device, setting.address)
                    if (value ^ setting.value) & setting.mask:
                        raise CheckFailed(f"reads back 0x{value:02X} under mask 0x{setting.mask:02X}")
            except CheckFailed as problem:
                raise type(problem)(f"{setting}: {problem}") from None
        return len(settings)

    # MDIO and PHY
    def mdio_wait(self, what):
        status = self.poll("sys.MDIO_STATUS", lambda value: not value & 1, what)
        if status & 4:
            raise MdioError(f"{what}: MDIO_STATUS 0x{status:08X}, REJECTED (a command while BUSY)")
        return status

    def mdio_read(self, phy, address):
        what = f"MDIO read of PHY {phy} register {address}"
        self.write("sys.MDIO_COMMAND", 0x0800 | phy << 5 | address)
        status = self.mdio_wait(what)
        if status & 2:
            raise MdioError(f"{what}: MDIO_STATUS 0x{status:08X}, ABSENT (no PHY answers)")
        return status >> 16

    def mdio_write(self, phy, address, value):
        self.write_many([("sys.MDIO_DATA", value), ("sys.MDIO_COMMAND", 0x0C00 | phy << 5 | address)])
        self.mdio_wait(f"MDIO write of PHY {phy} register {address}")

    def phy_reset(self, hold_s):
        self.write("sys.PHY_CONTROL", 1)
        self.pause(hold_s)
        self.write("sys.PHY_CONTROL", 0)
        self.pause(hold_s)

    def link_state(self):
        reset_status = self.read("usb.RESET_STATUS")
        state = {"rx_in_reset": bool(reset_status >> registers.domain_index("rx") & 1)}
        for name in ("rx.STATUS", "tx.STATUS"):
            try:
                state[name] = self.read(name)
            except NO_ANSWER as error:
                state[name] = error
        return state

    def wait_link(self):
        def up(_):
            state = self.link_state()
            return not state["rx_in_reset"] and state["rx.STATUS"] == 0xD and state["tx.STATUS"] == 0x3

        try:
            self.poll("usb.RESET_STATUS", up, "link at 1000 Mb/s full duplex")
        except PollLimit:
            state = self.link_state()
            raise CheckFailed(f"link not up: rx in reset {state['rx_in_reset']}, "
                              f"rx.STATUS {state['rx.STATUS']} (0xD expected), "
                              f"tx.STATUS {state['tx.STATUS']} (0x3 expected)") from None

    # Network addresses
    def network(self):
        names = ["tx.MAC_LOW", "tx.MAC_HIGH", "tx.IP_ADDRESS", "tx.UDP_PORTS", "tx.DEST_IP", "tx.DEST_MAC_LOW",
                 "tx.DEST_MAC_HIGH"]
        values = self.read_many(names)
        return {
            "mac":         format_mac(values["tx.MAC_HIGH"] << 32 | values["tx.MAC_LOW"]),
            "ip":          format_ip(values["tx.IP_ADDRESS"]),
            "source_port": values["tx.UDP_PORTS"] & 0xFFFF,
            "dest_port":   values["tx.UDP_PORTS"] >> 16,
            "dest_ip":     format_ip(values["tx.DEST_IP"]),
            "dest_mac":    format_mac(values["tx.DEST_MAC_HIGH"] << 32 | values["tx.DEST_MAC_LOW"]),
        }

    def set_network(self, ip=None, mac=None, source_port=None, dest_port=None, dest_ip=None, dest_mac=None):
        writes = []
        if mac is not None:
            writes += [("tx.MAC_LOW", mac & 0xFFFFFFFF), ("tx.MAC_HIGH", mac >> 32)]
        if ip is not None:
            writes.append(("tx.IP_ADDRESS", ip))
        if source_port is not None or dest_port is not None:
            ports = self.read("tx.UDP_PORTS")
            if source_port is not None:
                ports = ports & 0xFFFF0000 | source_port
            if dest_port is not None:
                ports = ports & 0xFFFF | dest_port << 16
            writes.append(("tx.UDP_PORTS", ports))
        if dest_ip is not None:
            writes.append(("tx.DEST_IP", dest_ip))
        if dest_mac is not None:
            writes += [("tx.DEST_MAC_LOW", dest_mac & 0xFFFFFFFF), ("tx.DEST_MAC_HIGH", dest_mac >> 32)]
        self.write_many(writes)
        read_back = self.read_many(name for name, _ in writes)
        for name, value in writes:
            if read_back[name] != value:
                raise CheckFailed(f"{name} reads 0x{read_back[name]:08X} after a write of 0x{value:08X}")
        return self.network()

    # Trigger
    def trigger(self, period=None, latency_limit=None, preset=None, enable=None):
        writes = []
        if period is not None:
            writes.append(("sys.TRIGGER_PERIOD", period))
        if latency_limit is not None:
            writes.append(("sys.LATENCY_LIMIT", latency_limit))
        if preset is not None:
            writes += [("sys.TRIGGER_PRESET", preset), ("sys.CONTROL", bits_of("sys.CONTROL", "TRIGGER_PRESET"))]
        if enable is not None:
            writes.append(("sys.TRIGGER_ENABLE", int(enable)))
        self.write_many(writes)
        return self.read_many(["sys.TRIGGER_PERIOD", "sys.LATENCY_LIMIT", "sys.TRIGGER_ENABLE",
                               "sys.TRIGGER_COUNT"])

    def trigger_period_s(self):
        return self.read("sys.TRIGGER_PERIOD") / SYS_CLOCK_HZ

    # Status, counters and clearing
    def counters(self, domains):
        names = [f"{domain}.{name}" for domain in domains for name in COUNTERS[domain]]
        return self.read_many(names)

    def status_report(self):
        """Decoded status of every domain, a domain without an answer named with its error."""
        report = {}
        usb = self.read_many(["usb.RESET_STATUS", "usb.BUS_CLEAN", "usb.HOST_STICKY", "usb.TIMEOUTS",
                              "usb.DISCARDS"])
        sticky = register("usb.HOST_STICKY").decode(usb["usb.HOST_STICKY"])
        report["usb"] = {
            "RESET_STATUS": (usb["usb.RESET_STATUS"], f"in reset: {domain_list(usb['usb.RESET_STATUS'])}"),
            "BUS_CLEAN":    (usb["usb.BUS_CLEAN"], f"not clean: {domain_list(~usb['usb.BUS_CLEAN'] & 0xFF)}"),
            "HOST_STICKY":  (usb["usb.HOST_STICKY"],
                             f"TIMEOUT {domain_list(sticky['TIMEOUT'])}, REFUSED {domain_list(sticky['REFUSED'])}, "
                             f"BAD_COMMAND {sticky['BAD_COMMAND']}, DISCARD {sticky['DISCARD']}"),
            "TIMEOUTS":     (usb["usb.TIMEOUTS"], ""),
            "DISCARDS":     (usb["usb.DISCARDS"], ""),
        }
        for domain in COUNTERS:
            names = [f"{domain}.STATUS", f"{domain}.STICKY"] + [f"{domain}.{name}" for name in COUNTERS[domain]]
            try:
                values = self.read_many(names)
            except NO_ANSWER as error:
                report[domain] = error
                continue
            entries = {}
            for name, value in values.items():
                fields = register(name).fields
                set_fields = [field.name if field.high == field.low else f"{field.name}={field.get(value)}"
                              for field in fields if field.get(value)]
                entries[name.split(".", 1)[1]] = (value, " ".join(set_fields))
            report[domain] = entries
        return report

    def clear(self, domains=None, sdram_statistics=False):
        writes = [("usb.HOST_STICKY", sum(field.mask for field in register("usb.HOST_STICKY").fields))]
        for domain in domains or CLEARABLE_DOMAINS:
            control = bits_of(f"{domain}.CONTROL", "CLEAR_COUNTERS")
            if domain == "sys" and sdram_statistics:
                control |= bits_of("sys.CONTROL", "CLEAR_SDRAM_STATS")
            writes += [(f"{domain}.CONTROL", control), (f"{domain}.STICKY", 0xFFFFFFFF)]
        self.write_many(writes)

    # Domain reset
    def reset_domains(self, domains, hold_s):
        mask = sum(1 << registers.domain_index(domain) for domain in domains if domain != "usb")
        if mask:
            self.write("usb.SYS_RESET", mask)
            self.pause(hold_s)
            self.write("usb.SYS_RESET", 0)
            self.poll("usb.RESET_STATUS", lambda value: not value & mask,
                      f"release of {domain_list(mask)} from reset")
        if "usb" in domains:
            return self.client.reset_host_port()
        return None

    # Trace
    def trace_configure(self, select=None, enable=True, window_x=None, window_y=None, decimation=None,
                        frame=None, events=None, trigger=None, post_count=None):
        writes = []
        if select is not None:
            writes.append(("core.TRACE_SOURCE", select & 7 | int(enable) << 4))
        if window_x is not None:
            writes.append(("core.TRACE_WINDOW_X", window_x[0] | window_x[1] << 16))
        if window_y is not None:
            writes.append(("core.TRACE_WINDOW_Y", window_y[0] | window_y[1] << 16))
        if decimation is not None:
            writes.append(("core.TRACE_DECIMATION", decimation - 1))
        if frame is not None:
            writes.append(("core.TRACE_FRAME", frame))
        if events is not None:
            writes.append(("sys.TRACE_EVENTS", int(events)))
        if trigger is not None:
            writes.append(("sys.TRACE_TRIGGER", trigger))
        if post_count is not None:
            writes.append(("sys.TRACE_POST_COUNT", post_count))
        self.write_many(writes)
        return self.read_many(name for name, _ in writes)

    def trace_control(self, *fields):
        self.write("sys.TRACE_CONTROL", sum(bits_of("sys.TRACE_CONTROL", field) for field in fields))
        return self.read("sys.TRACE_STATUS")

    def trace_wait(self):
        return self.poll("sys.TRACE_STATUS", lambda value: not value & 1, "end of the trace capture")

    def trace_addresses(self):
        values = self.read_many(["usb.TRACE_RING_BASE", "usb.TRACE_RING_END", "sys.TRACE_STATUS",
                                 "sys.TRACE_START_ADDR", "sys.TRACE_TRIG_ADDR", "sys.TRACE_END_ADDR"])
        return {name.split(".", 1)[1]: value for name, value in values.items()}

    def trace_segments(self, values):
        """SDRAM byte ranges of the last capture's valid data, in ring order."""
        base, end = values["TRACE_RING_BASE"], values["TRACE_RING_END"]
        start, stop = values["TRACE_START_ADDR"], values["TRACE_END_ADDR"]
        wrapped = values["TRACE_STATUS"] >> 2 & 1
        for name in ("TRACE_START_ADDR", "TRACE_TRIG_ADDR", "TRACE_END_ADDR"):
            if not base <= values[name] < end or values[name] % 4:
                raise CheckFailed(f"{name} 0x{values[name]:08X} lies outside the ring 0x{base:08X} to "
                                  f"0x{end:08X}")
        oldest = stop if wrapped else start
        if oldest < stop:
            return [(oldest, stop)]
        if oldest == stop and not wrapped:
            return []
        return [(oldest, end), (base, stop)] if stop > base else [(oldest, end)]

    def trace_read(self, path):
        values = self.trace_addresses()
        if values["TRACE_STATUS"] & 1:
            raise CheckFailed(f"the trace capture still runs (TRACE_STATUS 0x{values['TRACE_STATUS']:X})")
        segments = self.trace_segments(values)
        blocks = [self.client.block_read(first, (last - first) // 4) for first, last in segments]
        words = np.concatenate(blocks) if blocks else np.zeros(0, dtype="<u4")
        with open(path, "wb") as out:
            out.write(words.astype("<u4").tobytes())

        # Offset of the trigger word in ring order from the oldest word
        trigger_offset = None
        if values["TRACE_STATUS"] >> 1 & 1 and segments:
            ring = values["TRACE_RING_END"] - values["TRACE_RING_BASE"]
            trigger_offset = (values["TRACE_TRIG_ADDR"] - segments[0][0]) % ring // 4
        return values, segments, len(words), trigger_offset
