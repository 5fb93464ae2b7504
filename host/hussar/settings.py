# ===========================================================================
# settings.py : sensor setting files
# ===========================================================================
import dataclasses

BUS_SPEEDS = {"100k": 100, "400k": 400}


class SettingError(Exception):
    def __init__(self, path, line, detail):
        self.path = path
        self.line = line
        super().__init__(f"{path}:{line}: {detail}" if line else f"{path}: {detail}")


@dataclasses.dataclass
class Setting:
    device: int
    address: int
    value: int
    mask: int
    wait_ms: float
    bus_khz: int
    path: str
    line: int

    def __str__(self):
        return f"{self.path}:{self.line}: device 0x{self.device:02X} register 0x{self.address:04X} = 0x{self.value:02X}"


def number(text, path, line, what, limit):
    try:
        value = int(text, 0)
    except ValueError:
        raise SettingError(path, line, f"{what} {text!r} is not a decimal or 0x hex number") from None
    if not 0 <= value <= limit:
        raise SettingError(path, line, f"{what} {text} is outside 0 to 0x{limit:X}")
    return value


def parse(text, path):
    settings = []
    device = None
    bus_khz = 100
    for line_number, raw in enumerate(text.splitlines(), start=1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue

        # Device address and bus speed for the lines after them
        if words[0] == "device":
            if len(words) != 2:
                raise SettingError(path, line_number, "expected 'device 0xNN'")
            device = number(words[1], path, line_number, "device address", 0x7F)
            continue
        if words[0] == "bus":
            if len(words) != 2 or words[1] not in BUS_SPEEDS:
                raise SettingError(path, line_number, "expected 'bus 100k' or 'bus 400k'")
            bus_khz = BUS_SPEEDS[words[1]]
            continue

        # Register lines
        if len(words) < 2:
            raise SettingError(path, line_number, "expected 'ADDRESS VALUE [mask=M] [wait=MS]'")
        if device is None:
            raise SettingError(path, line_number, "register line before the first 'device' line")
        address = number(words[0], path, line_number, "register address", 0xFFFF)
        value = number(words[1], path, line_number, "value", 0xFF)
        options = {}
        for word in words[2:]:
            key, equals, option = word.partition("=")
            if not equals or key not in ("mask", "wait") or key in options:
                raise SettingError(path, line_number, f"{word!r} is not mask=M or wait=MS, once each")
            options[key] = option
        mask = number(options.get("mask", "0xFF"), path, line_number, "mask", 0xFF)
        wait_ms = number(options.get("wait", "0"), path, line_number, "wait", 60000)
        settings.append(Setting(device, address, value, mask, wait_ms, bus_khz, path, line_number))
    if not settings:
        raise SettingError(path, 0, "no register line")
    return settings


def load(path):
    try:
        with open(path) as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as problem:
        raise SettingError(path, 0, f"cannot read: {problem}") from None
    return parse(text, path)
