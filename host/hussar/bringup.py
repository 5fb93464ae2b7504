# ===========================================================================
# bringup.py : bring-up sequence of the board, step by step
# ===========================================================================
import dataclasses

from . import operations, protocol, registers
from .operations import CheckFailed

PER_TRIGGER = ["sys.TRIGGER_COUNT", "sys.FRAMES_L", "sys.FRAMES_R", "pix_l.FRAMES", "pix_r.FRAMES",
               "tx.STATUS_PACKETS"]
PER_PAIR = ["sys.PAIRS_REPLAYED", "core.FRAMES_DONE", "tx.PAIRS_FORWARDED"]
UNCHANGED = ["sys.DROPS_L", "sys.DROPS_R", "sys.UNTAGGED_L", "sys.UNTAGGED_R", "sys.LOSSES_L", "sys.LOSSES_R",
             "sys.PAIRS_PASSED", "sys.UNPAIRED_L", "sys.UNPAIRED_R", "core.UNDERRUNS", "core.ABORTS",
             "tx.ABORTS_SENT", "tx.ROWS_BROKEN", "pix_l.BAD_FRAMES", "pix_l.OVERRUNS", "pix_r.BAD_FRAMES",
             "pix_r.OVERRUNS"]
ZERO = ["sys.STATUS", "sys.STICKY", "core.STICKY", "tx.STICKY"]
PACKETS = "tx.PACKETS_SENT"

PLL_DOMAINS = ["sys", "core", "tx"]
EARLY_DOMAINS = ["usb", "sys", "sdram_phase", "core", "tx"]
LATE_DOMAINS = ["rx", "pix_l", "pix_r"]


class StepFailed(Exception):
    def __init__(self, step, detail):
        self.step = step
        super().__init__(f"step '{step}' failed: {detail}")


@dataclasses.dataclass
class Plan:
    expected_range: int
    settings: list = dataclasses.field(default_factory=list)
    geometry: tuple = None
    trigger_period: int = None
    latency_limit: int = None
    phy_address: int = 1
    phy_reset_s: float = 10e-3
    phy_id: int = None
    phy_writes: list = dataclasses.field(default_factory=list)
    network: dict = dataclasses.field(default_factory=dict)
    settle_periods: int = 2
    periods: int = 8


def domain_mask(names):
    return sum(1 << registers.domain_index(name) for name in names)


def frame_size(geometry):
    return geometry & 0x7FF, geometry >> 16 & 0x3FF


class BringUp:
    def __init__(self, device, plan, log=print):
        self.device = device
        self.plan = plan
        self.log = log
        self.step = None
        self.height = None

    def run(self):
        steps = [("trigger period", self.trigger_period), ("identification", self.identification),
                 ("domain check", self.domain_check), ("sensor setup", self.sensor_setup),
                 ("PHY and link", self.phy_and_link), ("network addresses", self.network), ("clear", self.clear),
                 ("streaming", self.streaming)]
        short_frame = self.plan.trigger_period is not None or self.plan.latency_limit is not None
        for number, (name, action) in enumerate(steps):
            if number == 0 and not short_frame:
                continue
            self.step = name
            try:
                detail = action()
            except CheckFailed as problem:
                raise StepFailed(name, str(problem)) from None
            self.log(f"bring-up step {number} {name}: ok{', ' + detail if detail else ''}")
        self.step = None

    # Steps
    def trigger_period(self):
        values = self.device.trigger(period=self.plan.trigger_period, latency_limit=self.plan.latency_limit)
        return (f"TRIGGER_PERIOD {values['sys.TRIGGER_PERIOD']} cycles, "
                f"LATENCY_LIMIT {values['sys.LATENCY_LIMIT']} cycles")

    def identification(self):
        identity = self.device.identify()
        self.device.check_identity(identity, self.plan.expected_range)
        self.device.clear(domains=[])
        reset_status = self.device.read("usb.RESET_STATUS")
        if reset_status & domain_mask(EARLY_DOMAINS):
            raise CheckFailed(f"RESET_STATUS 0x{reset_status:02X}, in reset: "
                              f"{operations.domain_list(reset_status & domain_mask(EARLY_DOMAINS))}")
        return (f"ID 0x{identity.id:08X}, VERSION 0x{identity.version:08X} (map {identity.map_revision}, "
                f"design {identity.design}), RANGE 0x{identity.range_value:08X} (N = {identity.coarse_range}), "
                f"ring 0x{identity.ring_base:08X} to 0x{identity.ring_end:08X} ({identity.ring_words} words), "
                f"REQUEST_GAP {identity.request_gap} cycles")

    def domain_check(self):
        results = self.device.check_domains(PLL_DOMAINS)
        failed = [str(result) for result in results if not result.ok]
        if failed:
            raise CheckFailed("; ".join(failed))
        status = self.device.client.status()
        fields = protocol.decode_status(status)
        if fields["not_clean"] or fields["sticky"]:
            raise CheckFailed(f"status word 0x{status:08X}: channels not clean: "
                              f"{operations.domain_list(fields['not_clean'])}, HOST_STICKY flag {fields['sticky']}")
        return f"SCRATCH of {', '.join(PLL_DOMAINS)}, status word 0x{status:08X}"

    def sensor_setup(self):
        count = self.device.sensor_setup(self.plan.settings) if self.plan.settings else 0
        reset_status = self.device.poll("usb.RESET_STATUS",
                                        lambda value: not value & domain_mask(["pix_l", "pix_r"]),
                                        "pixel domains out of reset")
        geometry = self.device.read_many(["pix_l.GEOMETRY", "pix_r.GEOMETRY"])
        left, right = geometry.values()
        width, height = frame_size(left)
        if left != right:
            raise CheckFailed(f"GEOMETRY differs between the eyes: left 0x{left:08X}, right 0x{right:08X}")
        if self.plan.geometry and (width, height) != self.plan.geometry:
            raise CheckFailed(f"GEOMETRY 0x{left:08X} is {width} x {height}, "
                              f"{self.plan.geometry[0]} x {self.plan.geometry[1]} expected")
        self.height = height
        return (f"{count} sensor registers written and read back, RESET_STATUS 0x{reset_status:02X}, "
                f"GEOMETRY 0x{left:08X} ({width} x {height})")

    def phy_and_link(self):
        plan = self.plan
        self.device.phy_reset(plan.phy_reset_s)
        phy_id = self.device.mdio_read(plan.phy_address, 2) << 16 | self.device.mdio_read(plan.phy_address, 3)
        if plan.phy_id is not None and phy_id != plan.phy_id:
            raise CheckFailed(f"PHY {plan.phy_address} identifier 0x{phy_id:08X}, 0x{plan.phy_id:08X} expected")
        for address, value in plan.phy_writes:
            self.device.mdio_write(plan.phy_address, address, value)
        self.device.wait_link()
        for result in self.device.check_domains(["rx"]):
            if not result.ok:
                raise CheckFailed(str(result))
        return (f"PHY {plan.phy_address} identifier 0x{phy_id:08X}, {len(plan.phy_writes)} registers written, "
                f"rx.STATUS 0xD, tx.STATUS 0x3")

    def network(self):
        values = self.device.set_network(**self.plan.network)
        return ", ".join(f"{name} {value}" for name, value in values.items())

    def clear(self):
        self.device.clear()
        return "counters and sticky flags of every domain"

    def streaming(self):
        plan = self.plan
        period = self.device.read("sys.TRIGGER_PERIOD")
        period_s = period / operations.SYS_CLOCK_HZ
        if self.height is None:
            self.height = frame_size(self.device.read("pix_l.GEOMETRY"))[1]
        names = PER_TRIGGER + PER_PAIR + [PACKETS] + UNCHANGED

        self.device.pause(plan.settle_periods * period_s)
        before = self.device.read_many(names)
        self.device.pause(plan.periods * period_s)
        after = self.device.read_many(names + ZERO)

        # Expected increments, one frame of tolerance for the window's phase
        expected = {}
        for name in PER_TRIGGER:
            expected[name] = (plan.periods, 1)
        for name in PER_PAIR:
            expected[name] = (plan.periods / 2, 1)
        expected[PACKETS] = (plan.periods / 2 * 2 * self.height, 2 * self.height)
        for name in UNCHANGED:
            expected[name] = (0, 0)

        change = {name: (after[name] - before[name]) & 0xFFFFFFFF for name in names}
        problems = []
        for name, (value, tolerance) in expected.items():
            if abs(change[name] - value) > tolerance:
                problems.append(f"{name} +{change[name]} ({before[name]} to {after[name]}), "
                                f"+{value:g} +- {tolerance} expected")
        for name in ZERO:
            if after[name]:
                fields = registers.lookup(name).decode(after[name])
                flags = " ".join(field for field, bit in fields.items() if bit)
                problems.append(f"{name} 0x{after[name]:X} ({flags}), zero expected")
        if problems:
            raise CheckFailed(f"over {plan.periods} trigger periods of {period} cycles: " + "; ".join(problems))
        return (f"{plan.periods} trigger periods of {period} cycles ({period_s * 1e3:g} ms): "
                f"{change['sys.TRIGGER_COUNT']} triggers, {change['tx.PAIRS_FORWARDED']} pairs forwarded, "
                f"{change[PACKETS]} packets, status and sticky flags zero")
