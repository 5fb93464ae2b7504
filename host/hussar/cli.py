# ===========================================================================
# cli.py : command line of the host package
# ===========================================================================
import argparse
import importlib
import os
import sys

from . import bringup, operations, protocol, registers, settings, transport
from .operations import CheckFailed

EXIT_DONE      = 0
EXIT_CHECK     = 1
EXIT_USAGE     = 2
EXIT_PROTOCOL  = 3
EXIT_TRANSPORT = 4

SOURCES = {"pixels": 0, "coarse": 1, "half": 2, "full": 3, "output": 4}
DEVICE_DOMAINS = operations.DOMAINS_WITH_REGISTERS
EXTERNAL_COMMANDS = {"reader": ["frames", "trace-decode"], "receiver": ["receive"]}


class UsageError(Exception):
    pass


# ---------------------------------------------------------------------------
# Argument types
# ---------------------------------------------------------------------------

def number(text):
    try:
        return int(text.replace(",", "").replace("_", ""), 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text!r} is not a decimal or 0x hex number") from None


def bounded(limit):
    def parse(text):
        value = number(text)
        if not 0 <= value <= limit:
            raise argparse.ArgumentTypeError(f"{text} is outside 0 to {limit}")
        return value
    return parse


def register_address(text):
    try:
        value = int(text, 0)
    except ValueError:
        try:
            return registers.lookup(text).address
        except KeyError as problem:
            raise argparse.ArgumentTypeError(problem.args[0]) from None
    if not 0 <= value <= 0xFFFF:
        raise argparse.ArgumentTypeError(f"address {text} is outside 0 to 0xFFFF")
    return value


def converted(function):
    def parse(text):
        try:
            return function(text)
        except ValueError as problem:
            raise argparse.ArgumentTypeError(str(problem)) from None
    return parse


def number_pair(separator, limit):
    def parse(text):
        first, found, second = text.partition(separator)
        if not found:
            raise argparse.ArgumentTypeError(f"{text!r}: expected A{separator}B")
        return bounded(limit)(first), bounded(limit)(second)
    return parse


def source_select(text):
    if text in SOURCES:
        return SOURCES[text]
    if text in {"0", "1", "2", "3", "4"}:
        return int(text)
    raise argparse.ArgumentTypeError(f"source must be 0 to 4 or one of {', '.join(SOURCES)}")


def link_address(text):
    host, found, port = text.rpartition(":")
    if not found or not host or not port.isdigit():
        raise UsageError(f"link address {text!r}: expected HOST:PORT")
    return host, int(port)


def geometry(text):
    return number_pair("x", 2047)(text.lower())


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def register_line(address, value):
    register = registers.BY_ADDRESS.get(address)
    name = register.qualified if register else "unmapped"
    text = f"{name:22} 0x{address:04X}  0x{value:08X}  {value:>10}"
    if register and register.fields:
        text += "  " + " ".join(f"{field.name}={field.get(value)}" for field in register.fields)
    return text


def print_status(report):
    for domain, entries in report.items():
        if isinstance(entries, Exception):
            print(f"{domain}: no answer, {entries}")
            continue
        print(f"{domain}:")
        for name, (value, decoded) in entries.items():
            print(f"  {name:18} 0x{value:08X}  {value:>10}  {decoded}".rstrip())


# ---------------------------------------------------------------------------
# Device commands
# ---------------------------------------------------------------------------

def identify_command(device, args):
    identity = device.identify()
    print(f"ID           0x{identity.id:08X}")
    print(f"VERSION      0x{identity.version:08X}  map revision {identity.map_revision}, design {identity.design}")
    print(f"RANGE        0x{identity.range_value:08X}  coarse range {identity.coarse_range}, "
          f"disparities 0 to {identity.range_top}")
    for eye, size in identity.geometry.items():
        text = f"{size[0]} x {size[1]}" if isinstance(size, tuple) else f"no answer, {size}"
        print(f"GEOMETRY     {eye:5}  {text}")
    print(f"trace ring   0x{identity.ring_base:08X} to 0x{identity.ring_end:08X}, {identity.ring_words} words")
    print(f"REQUEST_GAP  {identity.request_gap} clk_usb cycles, "
          f"{identity.request_gap / protocol.USB_CLOCK_HZ * 1e3:.3f} ms")
    device.check_identity(identity, args.range)
    if args.range is not None:
        print(f"range {args.range} as expected")
    return EXIT_DONE


def domains_command(device, args):
    unknown = [domain for domain in args.domain if domain not in DEVICE_DOMAINS]
    if unknown:
        raise UsageError(f"no domain {', '.join(unknown)}, choose from {', '.join(DEVICE_DOMAINS)}")
    results = device.check_domains(args.domain)
    for result in results:
        print(result)
    return EXIT_DONE if all(result.ok for result in results) else EXIT_CHECK


def read_command(device, args):
    values = device.client.read_many(args.register)
    for address, value in zip(args.register, values):
        print(register_line(address, value))
    return EXIT_DONE


def write_command(device, args):
    if args.register == protocol.SYS_RESET and args.value & 1:
        raise UsageError("SYS_RESET bit 0 resets the host port, use the reset command with the domain usb")
    device.client.write(args.register, args.value)
    if args.read_back:
        print(register_line(args.register, device.client.read(args.register)))
    return EXIT_DONE


def sensor_setup_command(device, args):
    count = device.sensor_setup(args.settings)
    print(f"sensor setup: {count} registers written and read back from {len(args.file)} files")
    return EXIT_DONE


def i2c_read_command(device, args):
    if args.bus:
        device.i2c_bus(settings.BUS_SPEEDS[args.bus])
    for offset in range(args.count):
        address = args.register + offset
        value = device.i2c_read(args.device, address)
        print(f"device 0x{args.device:02X} register 0x{address:04X} = 0x{value:02X}")
    return EXIT_DONE


def i2c_write_command(device, args):
    if args.bus:
        device.i2c_bus(settings.BUS_SPEEDS[args.bus])
    device.i2c_write(args.device, args.register, args.value)
    print(f"device 0x{args.device:02X} register 0x{args.register:04X} written with 0x{args.value:02X}")
    return EXIT_DONE


def mdio_read_command(device, args):
    value = device.mdio_read(args.phy, args.register)
    print(f"PHY {args.phy} register {args.register} = 0x{value:04X}")
    return EXIT_DONE


def mdio_write_command(device, args):
    device.mdio_write(args.phy, args.register, args.value)
    print(f"PHY {args.phy} register {args.register} written with 0x{args.value:04X}")
    return EXIT_DONE


def phy_setup_command(device, args):
    device.phy_reset(args.reset_ms * 1e-3)
    phy_id = device.mdio_read(args.phy, 2) << 16 | device.mdio_read(args.phy, 3)
    print(f"PHY {args.phy} identifier 0x{phy_id:08X}")
    if args.id is not None and phy_id != args.id:
        raise CheckFailed(f"PHY {args.phy} identifier 0x{phy_id:08X}, 0x{args.id:08X} expected")
    for address, value in args.write:
        device.mdio_write(args.phy, address, value)
        print(f"PHY {args.phy} register {address} written with 0x{value:04X}")
    if not args.no_link:
        device.wait_link()
        print("link up: rx.STATUS 0xD (1000 Mb/s, full duplex), tx.STATUS 0x3")
    return EXIT_DONE


def net_command(device, args):
    changes = {name: getattr(args, name) for name in ("ip", "mac", "source_port", "dest_port", "dest_ip",
                                                      "dest_mac") if getattr(args, name) is not None}
    values = device.set_network(**changes) if changes else device.network()
    for name, value in values.items():
        print(f"{name:12} {value}")
    return EXIT_DONE


def trigger_command(device, args):
    values = device.trigger(args.period, args.latency_limit, args.preset, args.enable)
    for name, value in values.items():
        print(f"{name:22} {value}")
    return EXIT_DONE


def status_command(device, args):
    print_status(device.status_report())
    if args.clear:
        device.clear(sdram_statistics=args.clear_sdram)
        print("counters and sticky flags cleared")
    return EXIT_DONE


def reset_command(device, args):
    status = device.reset_domains(args.domain, args.hold_us * 1e-6)
    text = f", status word 0x{status:08X} after resynchronization" if status is not None else ""
    print(f"reset of {', '.join(args.domain)} done{text}")
    return EXIT_DONE


def trace_config_command(device, args):
    values = device.trace_configure(select=args.source, enable=not args.disable, window_x=args.window_x,
                                    window_y=args.window_y, decimation=args.decimation, frame=args.frame,
                                    events=None if args.events is None else args.events == "on", trigger=args.trigger, post_count=args.post_count)
    for name, value in values.items():
        print(register_line(operations.address_of(name), value))
    return EXIT_DONE


def trace_arm_command(device, args):
    status = device.trace_control("ARM")
    if args.force:
        status = device.trace_control("FORCE")
    print(register_line(operations.address_of("sys.TRACE_STATUS"), status))
    return EXIT_DONE


def trace_wait_command(device, args):
    if args.force:
        device.trace_control("FORCE")
    status = device.trace_wait()
    print(register_line(operations.address_of("sys.TRACE_STATUS"), status))
    return EXIT_DONE


def trace_read_command(device, args):
    values, segments, words, trigger_offset = device.trace_read(args.out)
    wrapped = values["TRACE_STATUS"] >> 2 & 1
    print(f"ring 0x{values['TRACE_RING_BASE']:08X} to 0x{values['TRACE_RING_END']:08X}, start "
          f"0x{values['TRACE_START_ADDR']:08X}, trigger 0x{values['TRACE_TRIG_ADDR']:08X}, end "
          f"0x{values['TRACE_END_ADDR']:08X}, wrapped {wrapped}")
    for first, last in segments:
        print(f"read 0x{first:08X} to 0x{last:08X}, {(last - first) // 4} words")
    where = f", trigger at word {trigger_offset}" if trigger_offset is not None else ""
    print(f"{words} words written to {args.out}{where}")
    return EXIT_DONE


def bring_up_command(device, args):
    network = {name: getattr(args, name) for name in ("ip", "mac", "source_port", "dest_port", "dest_ip",
                                                      "dest_mac") if getattr(args, name) is not None}
    plan = bringup.Plan(expected_range=args.range, settings=args.settings, geometry=args.geometry,
                        trigger_period=args.trigger_period, latency_limit=args.latency_limit,
                        phy_address=args.phy, phy_reset_s=args.phy_reset_ms * 1e-3, phy_id=args.phy_id,
                        phy_writes=args.phy_write, network=network, settle_periods=args.settle_periods,
                        periods=args.periods)
    runner = bringup.BringUp(device, plan)
    try:
        runner.run()
    except (protocol.ProtocolError, transport.TransportError) as error:
        error.step = runner.step
        raise
    print("bring-up passed")
    return EXIT_DONE


# ---------------------------------------------------------------------------
# Parser
# ---------------------------------------------------------------------------

def network_options(parser):
    parser.add_argument("--ip", type=converted(operations.parse_ip), help="own IP address (IP_ADDRESS)")
    parser.add_argument("--mac", type=converted(operations.parse_mac), help="own MAC address (MAC_LOW, MAC_HIGH)")
    parser.add_argument("--source-port", type=bounded(0xFFFF), help="UDP source port")
    parser.add_argument("--dest-port", type=bounded(0xFFFF), help="UDP destination port")
    parser.add_argument("--dest-ip", type=converted(operations.parse_ip), help="destination IP address")
    parser.add_argument("--dest-mac", type=converted(operations.parse_mac), help="destination MAC address")


def register_pair(text):
    return number_pair("=", 0xFFFF)(text)


def device_parser(commands, name, function, help_text):
    parser = commands.add_parser(name, help=help_text, description=help_text)
    parser.set_defaults(device_command=function)
    return parser


def build_parser():
    parser = argparse.ArgumentParser(prog="hussar", description="Lab host software of the depth subsystem.")
    parser.add_argument("--link", metavar="HOST:PORT",
                        help="simulation link of the top-level testbench (default HUSSAR_LINK)")
    parser.add_argument("--ftdi", metavar="URL", help="FT232H bridge in 245 synchronous FIFO mode, "
                                                      "for example ftdi://ftdi:232h/1")
    parser.add_argument("--time-scale", type=float, help="link only: wall-clock seconds one simulated second "
                                                         f"may take (default {transport.LinkTransport.TIME_SCALE:g})")
    parser.add_argument("--timeout", type=float, help="wall-clock seconds without a response byte")
    parser.add_argument("--poll-pause", type=float, help="seconds of device time between polls")
    parser.add_argument("--max-polls", type=int, help="polls before a wait fails")
    parser.add_argument("--verbose", action="store_true", help="print every request and response frame")
    commands = parser.add_subparsers(dest="command", required=True, metavar="COMMAND")

    command = device_parser(commands, "identify", identify_command, "identification, range, geometry, ring, gap")
    command.add_argument("--range", type=converted(operations.parse_range), metavar="N|VALUE",
                         help="expected coarse range N or RANGE register value")

    command = device_parser(commands, "domains", domains_command, "domain check through SCRATCH")
    command.add_argument("domain", nargs="*", help=f"domains to check, default all: {', '.join(DEVICE_DOMAINS)}")

    command = device_parser(commands, "read", read_command, "read registers")
    command.add_argument("register", nargs="+", type=register_address, help="name (sys.TRIGGER_PERIOD) or address")

    command = device_parser(commands, "write", write_command, "write a register")
    command.add_argument("register", type=register_address, help="name or address")
    command.add_argument("value", type=bounded(0xFFFFFFFF))
    command.add_argument("--read-back", action="store_true", help="read the register after the write")

    command = device_parser(commands, "sensor-setup", sensor_setup_command, "write and read back setting files")
    command.add_argument("file", nargs="+", help="sensor setting file")

    for name, function, help_text in (("i2c-read", i2c_read_command, "read sensor registers over I2C"),
                                      ("i2c-write", i2c_write_command, "write a sensor register over I2C")):
        command = device_parser(commands, name, function, help_text)
        command.add_argument("--device", type=bounded(0x7F), required=True, help="7-bit I2C address")
        command.add_argument("--bus", choices=sorted(settings.BUS_SPEEDS), help="set the bus speed first")
        command.add_argument("register", type=bounded(0xFFFF), help="16-bit register address")
        if name == "i2c-read":
            command.add_argument("--count", type=number, default=1, help="registers from REGISTER on")
        else:
            command.add_argument("value", type=bounded(0xFF))

    for name, function, help_text in (("mdio-read", mdio_read_command, "read a PHY register"),
                                      ("mdio-write", mdio_write_command, "write a PHY register")):
        command = device_parser(commands, name, function, help_text)
        command.add_argument("--phy", type=bounded(31), default=1, help="PHY address, default 1")
        command.add_argument("register", type=bounded(31))
        if name == "mdio-write":
            command.add_argument("value", type=bounded(0xFFFF))

    command = device_parser(commands, "phy-setup", phy_setup_command, "PHY reset, identifier, settings, link")
    command.add_argument("--phy", type=bounded(31), default=1, help="PHY address, default 1")
    command.add_argument("--reset-ms", type=float, default=10.0,
                         help="reset pulse and wait after it in ms, default 10")
    command.add_argument("--id", type=bounded(0xFFFFFFFF), help="expected identifier, register 2 in 31:16")
    command.add_argument("--write", type=register_pair, action="append", default=[], metavar="REGISTER=VALUE",
                         help="PHY register to write, repeatable")
    command.add_argument("--no-link", action="store_true", help="do not wait for the link")

    command = device_parser(commands, "net", net_command, "show or set the network addresses")
    network_options(command)

    command = device_parser(commands, "trigger", trigger_command, "trigger period, limit, preset, start, stop")
    command.add_argument("--period", type=bounded(0xFFFFFFFF), help="TRIGGER_PERIOD in clk_sys cycles")
    command.add_argument("--latency-limit", type=bounded(0xFFFFFFFF), help="LATENCY_LIMIT in clk_sys cycles")
    command.add_argument("--preset", type=bounded(0xFFFFFFFF), help="load the trigger count")
    switch = command.add_mutually_exclusive_group()
    switch.add_argument("--start", dest="enable", action="store_const", const=True)
    switch.add_argument("--stop", dest="enable", action="store_const", const=False)

    command = device_parser(commands, "status", status_command, "status, sticky flags and counters")
    command.add_argument("--clear", action="store_true", help="then clear counters and sticky flags")
    command.add_argument("--clear-sdram", action="store_true", help="with --clear, the SDRAM statistics too")

    command = device_parser(commands, "reset", reset_command, "reset domains through SYS_RESET")
    command.add_argument("domain", nargs="+", choices=list(registers.DOMAINS))
    command.add_argument("--hold-us", type=float, default=10.0, help="time held in reset, default 10 us")

    command = device_parser(commands, "trace-config", trace_config_command, "trace source, window and trigger")
    command.add_argument("--source", type=source_select, help="0 to 4 or pixels, coarse, half, full, output")
    command.add_argument("--disable", action="store_true", help="with --source, leave the capture disabled")
    command.add_argument("--window-x", type=number_pair(":", 2047), metavar="X0:X1")
    command.add_argument("--window-y", type=number_pair(":", 1023), metavar="Y0:Y1")
    command.add_argument("--decimation", type=bounded(16), metavar="D", help="1 to 16")
    command.add_argument("--frame", type=bounded(0xFFFFFFFF), help="TRACE_FRAME trigger count")
    command.add_argument("--events", choices=["on", "off"], help="events enter the trace")
    command.add_argument("--trigger", type=bounded(0x3F), metavar="MASK", help="TRACE_TRIGGER source mask")
    command.add_argument("--post-count", type=bounded(0xFFFFFFFF), metavar="WORDS")

    command = device_parser(commands, "trace-arm", trace_arm_command, "arm a trace capture")
    command.add_argument("--force", action="store_true", help="trigger it at once")

    command = device_parser(commands, "trace-wait", trace_wait_command, "wait for the capture to end")
    command.add_argument("--force", action="store_true", help="trigger the armed capture first")

    command = device_parser(commands, "trace-read", trace_read_command, "read the last capture in ring order")
    command.add_argument("--out", required=True, help="file for the words, 32-bit little-endian")

    command = device_parser(commands, "bring-up", bring_up_command, "bring-up sequence of the hand-off")
    command.add_argument("--range", type=converted(operations.parse_range), required=True, metavar="N|VALUE",
                         help="expected coarse range N or RANGE register value")
    command.add_argument("--sensor", action="append", default=[], metavar="FILE", help="setting file, repeatable")
    command.add_argument("--geometry", type=geometry, metavar="WxH", help="expected frame size")
    command.add_argument("--trigger-period", type=bounded(0xFFFFFFFF), metavar="CYCLES",
                         help="written first, for short frames")
    command.add_argument("--latency-limit", type=bounded(0xFFFFFFFF), metavar="CYCLES",
                         help="written first, for short frames")
    command.add_argument("--phy", type=bounded(31), default=1, help="PHY address, default 1")
    command.add_argument("--phy-reset-ms", type=float, default=10.0, help="PHY reset pulse in ms, default 10")
    command.add_argument("--phy-id", type=bounded(0xFFFFFFFF), help="expected PHY identifier")
    command.add_argument("--phy-write", type=register_pair, action="append", default=[],
                         metavar="REGISTER=VALUE", help="PHY register to write, repeatable")
    network_options(command)
    command.add_argument("--settle-periods", type=number, default=2, help="trigger periods before the window")
    command.add_argument("--periods", type=number, default=8, help="trigger periods of the window, default 8")

    add_external_commands(commands)
    return parser


def add_external_commands(commands):
    for module_name, names in EXTERNAL_COMMANDS.items():
        try:
            module = importlib.import_module(f"hussar.{module_name}")
        except ModuleNotFoundError as problem:
            if problem.name != f"hussar.{module_name}":
                raise
            for name in names:
                missing = commands.add_parser(name, help=f"needs hussar/{module_name}.py, not installed",
                                              add_help=False)
                missing.set_defaults(missing_module=module_name)
            continue
        module.add_commands(commands)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def open_transport(args):
    if args.ftdi and args.link:
        raise UsageError("give either --link or --ftdi")
    if args.ftdi:
        opened = transport.FtdiTransport(args.ftdi)
    else:
        link = args.link or os.environ.get("HUSSAR_LINK")
        if not link:
            raise UsageError(f"{args.command} needs a device: --link HOST:PORT, HUSSAR_LINK or --ftdi URL")
        opened = transport.LinkTransport(*link_address(link), time_scale=args.time_scale)
    for name, value in (("response_timeout_s", args.timeout), ("poll_pause_s", args.poll_pause),
                        ("max_polls", args.max_polls)):
        if value is not None:
            setattr(opened.limits, name, value)
    return opened


def run_external(args):
    if getattr(args, "missing_module", None):
        raise UsageError(f"{args.command} needs hussar/{args.missing_module}.py, which this installation lacks")
    for name in ("run", "func", "handler"):
        function = getattr(args, name, None)
        if callable(function):
            return function(args) or EXIT_DONE
    raise UsageError(f"{args.command} has no handler")


def run_device(args):
    # Setting files are parsed before the device is opened
    paths = getattr(args, "file", None) or getattr(args, "sensor", None) or []
    args.settings = [setting for path in paths for setting in settings.load(path)]
    opened = open_transport(args)
    log = (lambda line: print(line, file=sys.stderr)) if args.verbose else None
    code = EXIT_TRANSPORT
    try:
        device = operations.Device(protocol.Client(opened, log=log))
        code = args.device_command(device, args)
    finally:
        if isinstance(opened, transport.LinkTransport) and opened.socket is not None:
            try:
                errors = opened.end()
                print(f"link: the testbench counted {errors} errors")
                if errors and code == EXIT_DONE:
                    code = EXIT_CHECK
            except transport.TransportError as problem:
                print(f"hussar: link end: {problem}", file=sys.stderr)
                code = EXIT_TRANSPORT
        opened.close()
    return code


def main(argv=None):
    parser = build_parser()
    args, extra = parser.parse_known_args(argv)
    if extra and not getattr(args, "missing_module", None):
        parser.error(f"unrecognized arguments: {' '.join(extra)}")
    try:
        if hasattr(args, "device_command"):
            return run_device(args)
        return run_external(args)
    except (UsageError, settings.SettingError) as problem:
        print(f"hussar: {problem}", file=sys.stderr)
        return EXIT_USAGE
    except bringup.StepFailed as problem:
        print(f"hussar: bring-up {problem}", file=sys.stderr)
        return EXIT_CHECK
    except CheckFailed as problem:
        print(f"hussar: check failed: {problem}", file=sys.stderr)
        return EXIT_CHECK
    except protocol.ProtocolError as problem:
        step = getattr(problem, "step", None)
        where = f"bring-up step '{step}': " if step else ""
        print(f"hussar: {where}protocol error: {type(problem).__name__}: {problem}", file=sys.stderr)
        return EXIT_PROTOCOL
    except transport.TransportError as problem:
        step = getattr(problem, "step", None)
        where = f"bring-up step '{step}': " if step else ""
        print(f"hussar: {where}transport error: {problem}", file=sys.stderr)
        return EXIT_TRANSPORT
    except (OSError, ValueError) as problem:
        print(f"hussar: {problem}", file=sys.stderr)
        return EXIT_USAGE
