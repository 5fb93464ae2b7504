#!/usr/bin/env python3
# ===========================================================================
# check_constraints.py : LPF and PLL settings against the specification
# ===========================================================================
"""Fails unless every line of the LPF and every EHXPLLL setting of the FPGA
top level agree with the pin and clock tables of the documents."""

import argparse
import json
import math
import os
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")

# Settings the documents do not give, with the only values accepted
PLL_FIXED = {
    "OUTDIVIDER_MUXA": "DIVA", "OUTDIVIDER_MUXB": "DIVB",
    "OUTDIVIDER_MUXC": "DIVC", "OUTDIVIDER_MUXD": "DIVD",
    "PLLRST_ENA": "DISABLED", "INTFB_WAKE": "DISABLED",
    "STDBY_ENABLE": "DISABLED", "DPHASE_SOURCE": "DISABLED",
}
PLL_ATTRIBUTES = {
    "ICP_CURRENT": "12", "LPF_RESISTOR": "8",
    "MFG_ENABLE_FILTEROPAMP": "1", "MFG_GMCREF_SEL": "2",
}
VCO_RANGE = (400.0, 800.0)

IOBUF_KEYS = {
    "IO_TYPE": None,
    "PULLMODE": {"UP", "DOWN", "NONE", "KEEPER"},
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
}
VCCIO_TYPES = {"1.8 V": "LVCMOS18", "2.5 V": "LVCMOS25", "3.3 V": "LVCMOS33"}
DIRECTIONS = {"input": "in", "output": "out", "inout": "bidir"}


class Report:
    def __init__(self):
        self.errors = []
        self.checked = 0

    def fail(self, message):
        self.errors.append(message)

    def expect(self, condition, message):
        self.checked += 1
        if not condition:
            self.fail(message)


# ---------------------------------------------------------------------------
# Documents
# ---------------------------------------------------------------------------

def read_tables(path, report):
    """Every table of a reStructuredText file as (header, rows) of text."""
    import docutils.core
    import docutils.nodes

    with open(path) as handle:
        text = handle.read()
    tree = docutils.core.publish_doctree(
        text, source_path=path,
        settings_overrides={"report_level": 5, "halt_level": 5, "file_insertion_enabled": False})
    for message in tree.findall(docutils.nodes.system_message):
        if message["level"] >= 3:
            report.fail(f"{path}:{message.get('line', '?')}: {' '.join(message.children[0].astext().split())}")
    tables = []
    for table in tree.findall(docutils.nodes.table):
        header, rows = None, []
        for row in table.findall(docutils.nodes.row):
            cells = [" ".join(entry.astext().split()) for entry in row.findall(docutils.nodes.entry)]
            in_head = isinstance(row.parent, docutils.nodes.thead)
            if in_head:
                header = cells
            else:
                rows.append(cells)
        if header:
            tables.append((header, rows))
    return tables


def find_tables(tables, columns):
    return [(header, rows) for header, rows in tables if header[:len(columns)] == list(columns)]


def one_table(tables, columns, where, report):
    found = find_tables(tables, columns)
    if len(found) != 1:
        report.fail(f"{where}: expected one table with columns {', '.join(columns)}, found {len(found)}")
        return None
    header, rows = found[0]
    return [dict(zip(header, row)) for row in rows]


def megahertz(text):
    match = re.fullmatch(r"(?:up to )?(\d+(?:\.\d+)?) MHz", text)
    return float(match.group(1)) if match else None


# ---------------------------------------------------------------------------
# FPGA top level
# ---------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def top_ports(text, report):
    """Port bits of the first module header, name to direction."""
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, flags=re.S)
    if not header:
        report.fail("top level: no module header")
        return None, {}
    ports = {}
    direction, msb, lsb = None, None, None
    for item in header.group(2).split(","):
        item = item.strip()
        match = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg)\s+)?"
                             r"(?:\[(\d+):(\d+)\]\s*)?(\w+)", item)
        if not match:
            report.fail(f"top level: cannot parse port declaration '{item}'")
            continue
        if match.group(1):
            direction = match.group(1)
            msb, lsb = match.group(2), match.group(3)
        if direction is None:
            report.fail(f"top level: port {match.group(4)} has no direction")
            continue
        name = match.group(4)
        if msb is None:
            ports[name] = DIRECTIONS[direction]
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = DIRECTIONS[direction]
    return header.group(1), ports


def pll_instance(text, report):
    """Parameters, attributes and connections of the one EHXPLLL."""
    instances = list(re.finditer(r"((?:\(\*[^*]*\*\)\s*)*)EHXPLLL\s*#\s*\((.*?)\)\s*(\w+)\s*\((.*?)\)\s*;",
                                 text, flags=re.S))
    if len(instances) != 1 or len(re.findall(r"\bEHXPLLL\b", text)) != 1:
        report.fail(f"top level: expected one EHXPLLL instance, found {len(re.findall(r'EHXPLLL', text))}")
        return None
    instance = instances[0]
    attributes = {}
    for group in re.findall(r"\(\*(.*?)\*\)", instance.group(1), flags=re.S):
        for item in group.split(","):
            match = re.fullmatch(r"\s*(\w+)\s*=\s*\"?([^\"]*?)\"?\s*", item)
            if not match:
                report.fail(f"EHXPLLL: cannot parse attribute '{item.strip()}'")
                continue
            attributes[match.group(1)] = match.group(2)
    parameters = {}
    for item in split_items(instance.group(2)):
        match = re.fullmatch(r"\.(\w+)\s*\(\s*(\"[^\"]*\"|\d+)\s*\)", item)
        if not match:
            report.fail(f"EHXPLLL: cannot parse parameter '{item}'")
            continue
        value = match.group(2)
        parameters[match.group(1)] = value.strip('"') if value.startswith('"') else int(value)
    connections = {}
    for item in split_items(instance.group(4)):
        match = re.fullmatch(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", item)
        if not match:
            report.fail(f"EHXPLLL: cannot parse connection '{item}'")
            continue
        connections[match.group(1)] = match.group(2)
    return {"name": instance.group(3), "attributes": attributes, "parameters": parameters,
            "connections": connections}


def split_items(text):
    return [item.strip() for item in text.split(",") if item.strip()]


# ---------------------------------------------------------------------------
# Constraint file
# ---------------------------------------------------------------------------

def read_lpf(path, report):
    locate, iobuf, frequency = {}, {}, {}
    lines = 0
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            lines += 1
            where = f"{path}:{number}"
            match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
            if match:
                if match.group(1) in locate:
                    report.fail(f"{where}: second LOCATE for {match.group(1)}")
                locate[match.group(1)] = match.group(2)
                continue
            match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;', line)
            if match:
                settings = dict(item.split("=") for item in match.group(2).split())
                for key, value in settings.items():
                    if key not in IOBUF_KEYS:
                        report.fail(f"{where}: unknown IOBUF setting {key}")
                    elif IOBUF_KEYS[key] is not None and value not in IOBUF_KEYS[key]:
                        report.fail(f"{where}: {key}={value} is not a legal value")
                if "IO_TYPE" not in settings:
                    report.fail(f"{where}: IOBUF without IO_TYPE")
                if match.group(1) in iobuf:
                    report.fail(f"{where}: second IOBUF for {match.group(1)}")
                iobuf[match.group(1)] = settings
                continue
            match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+(\d+(?:\.\d+)?)\s+MHz\s*;', line)
            if match:
                key = (match.group(1), match.group(2))
                if key in frequency:
                    report.fail(f"{where}: second FREQUENCY for {match.group(2)}")
                frequency[key] = float(match.group(3))
                continue
            report.fail(f"{where}: unparsed line '{line}'")
    return locate, iobuf, frequency, lines


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_pins(pins_tables, ports, locate, iobuf, iodb, package, report):
    banks = one_table(pins_tables, ("Bank", "Side", "VCCIO", "I/O type", "Interface", "Pins"),
                      "pin document", report)
    pin_rows = []
    for header, rows in find_tables(pins_tables, ("Port", "Dir", "Ball", "Bank", "I/O type")):
        pin_rows += [dict(zip(header, row)) for row in rows]
    if not pin_rows:
        report.fail("pin document: no pin table")
    if banks is None:
        return {}

    bank_types = {}
    for row in banks:
        report.expect(VCCIO_TYPES.get(row["VCCIO"]) == row["I/O type"],
                      f"bank {row['Bank']}: I/O type {row['I/O type']} does not match VCCIO {row['VCCIO']}")
        bank_types[row["Bank"]] = row["I/O type"]

    balls = package_balls(iodb, package, report)
    table = {}
    seen_balls = {}
    for row in pin_rows:
        port, ball = row["Port"], row["Ball"]
        if port in table:
            report.fail(f"pin document: {port} listed twice")
        table[port] = row
        if ball in seen_balls:
            report.fail(f"pin document: ball {ball} carries {seen_balls[ball]} and {port}")
        seen_balls[ball] = port
        metadata = balls.get(ball)
        report.expect(metadata is not None, f"{port}: ball {ball} is not a user I/O of {package}")
        if metadata:
            report.expect(str(metadata["bank"]) == row["Bank"],
                          f"{port}: ball {ball} is in bank {metadata['bank']}, the table says {row['Bank']}")
        report.expect(bank_types.get(row["Bank"]) == row["I/O type"],
                      f"{port}: I/O type {row['I/O type']} is not that of bank {row['Bank']}")
        report.expect(locate.get(port) == ball,
                      f"{port}: LOCATE gives {locate.get(port, 'no site')}, the table gives {ball}")
        io_type = iobuf.get(port, {}).get("IO_TYPE")
        report.expect(io_type == row["I/O type"],
                      f"{port}: IO_TYPE is {io_type or 'missing'}, the table gives {row['I/O type']}")
        report.expect(ports.get(port) == row["Dir"],
                      f"{port}: the top level has {ports.get(port, 'no such port')}, the table gives {row['Dir']}")

    for name, listed in (("the top level", ports), ("LOCATE", locate), ("IOBUF", iobuf)):
        for port in sorted(set(listed) - set(table)):
            report.fail(f"{port}: in {name} but not in the pin tables")
    for port in sorted(set(table) - set(ports)):
        report.fail(f"{port}: in the pin tables but not a port of the top level")

    for row in banks:
        count = sum(1 for pin in pin_rows if pin["Bank"] == row["Bank"])
        report.expect(str(count) == row["Pins"],
                      f"bank {row['Bank']}: {count} ports in the pin tables, the bank table says {row['Pins']}")
    for bank in sorted({pin["Bank"] for pin in pin_rows} - set(bank_types)):
        report.fail(f"bank {bank}: carries ports but is not in the bank table")
    return table


def package_balls(iodb, package, report):
    packages = iodb.get("packages", {})
    if package not in packages:
        report.fail(f"device database has no package {package}")
        return {}
    metadata = {(item["row"], item["col"], item["pio"]): item for item in iodb.get("pio_metadata", [])}
    return {ball: metadata.get((site["row"], site["col"], site["pio"]))
            for ball, site in packages[package].items()}


def check_clocks(clock_rows, pins_tables, pin_table, pll, frequency, iodb, package, report):
    clock_pins = one_table(pins_tables, ("Clock", "Port", "Ball", "Ball function"), "pin document", report)
    settings = one_table(pins_tables, ("Setting", "Value"), "pin document", report)
    if clock_rows is None or clock_pins is None or settings is None or pll is None:
        return
    settings = {row["Setting"]: row["Value"] for row in settings}
    parameters, connections = pll["parameters"], pll["connections"]
    used_frequency = set()
    balls = package_balls(iodb, package, report)

    def constraint(kind, name, expected, what):
        value = frequency.get((kind, name))
        report.expect(value is not None and math.isclose(value, expected),
                      f"{what}: FREQUENCY {kind} {name} is {value if value is not None else 'missing'}, "
                      f"expected {expected:g} MHz")
        used_frequency.add((kind, name))

    # Clock pins
    pin_of_clock = {}
    for row in clock_pins:
        port, ball, function = row["Port"], row["Ball"], row["Ball function"]
        pin_of_clock[row["Clock"]] = port
        listed = pin_table.get(port)
        report.expect(listed is not None and listed["Ball"] == ball,
                      f"{row['Clock']}: clock pin table gives {port} on {ball}, the pin tables do not")
        metadata = balls.get(ball) or {}
        report.expect(metadata.get("function") == function,
                      f"{row['Clock']}: ball {ball} has function {metadata.get('function', 'none')}, "
                      f"the table says {function}")

    # PLL input and feedback
    input_mhz = megahertz(settings.get("input frequency", ""))
    report.expect(input_mhz is not None, "PLL settings: no input frequency")
    reference = connections.get("CLKI")
    report.expect(reference == pin_of_clock.get("oscillator"),
                  f"EHXPLLL CLKI is driven by {reference}, the clock pin table gives "
                  f"{pin_of_clock.get('oscillator', 'no oscillator')}")
    if input_mhz is not None and reference:
        constraint("PORT", reference, input_mhz, "oscillator")
    for name in ("CLKI_DIV", "CLKFB_DIV", "FEEDBK_PATH"):
        wanted = settings.get(name)
        report.expect(wanted is not None and str(parameters.get(name)) == wanted,
                      f"EHXPLLL {name} is {parameters.get(name)}, the PLL settings give {wanted}")

    # Outputs from the clock table
    vco = set()
    used_outputs = set()
    for row in clock_rows:
        clock, source = row["Clock"], row["Source"]
        mhz = megahertz(row["Frequency"])
        if mhz is None:
            report.fail(f"{clock}: cannot read frequency '{row['Frequency']}'")
            continue
        pll_source = re.fullmatch(r"PLL (CLKOP|CLKOS|CLKOS2|CLKOS3), divide (\d+)(?:,.*)?", source)
        if pll_source:
            output, divide = pll_source.group(1), int(pll_source.group(2))
            used_outputs.add(output)
            vco.add(mhz * divide)
            report.expect(connections.get(output) == clock,
                          f"{clock}: EHXPLLL {output} drives {connections.get(output)}")
            report.expect(parameters.get(f"{output}_DIV") == divide,
                          f"{clock}: {output}_DIV is {parameters.get(f'{output}_DIV')}, expected {divide}")
            report.expect(parameters.get(f"{output}_ENABLE") == "ENABLED",
                          f"{clock}: {output}_ENABLE is {parameters.get(f'{output}_ENABLE')}")
            phase = re.fullmatch(r"(\d+(?:\.\d+)?) degrees", settings.get(f"{output} phase", ""))
            if not phase:
                report.fail(f"{clock}: PLL settings give no {output} phase")
            else:
                eighths = round(float(phase.group(1)) * divide * 8 / 360)
                report.expect(parameters.get(f"{output}_CPHASE") == divide - 1 + eighths // 8
                              and parameters.get(f"{output}_FPHASE") == eighths % 8,
                              f"{clock}: {output}_CPHASE {parameters.get(f'{output}_CPHASE')} and "
                              f"FPHASE {parameters.get(f'{output}_FPHASE')} do not give "
                              f"{phase.group(1)} degrees")
            constraint("NET", clock, mhz, clock)
        elif source.endswith(" pin"):
            port = pin_of_clock.get(clock)
            if port is None:
                report.fail(f"{clock}: arrives on a pin but is not in the clock pin table")
                continue
            constraint("PORT", port, mhz, clock)
        elif "ckdiv2_x1" in source:
            names = [key for key in frequency if key[1] == clock]
            report.expect(not names, f"{clock}: is an enable in the FPGA and must have no FREQUENCY")
        else:
            report.fail(f"{clock}: unknown source '{source}'")

    # VCO
    if len(vco) != 1:
        report.fail(f"PLL outputs imply VCO frequencies {sorted(vco)} MHz")
    elif input_mhz is not None:
        feedback = str(parameters.get("FEEDBK_PATH"))
        feedback_divide = parameters.get(f"{feedback}_DIV")
        try:
            made = input_mhz * parameters["CLKFB_DIV"] * feedback_divide / parameters["CLKI_DIV"]
        except (KeyError, TypeError, ZeroDivisionError):
            made = None
        wanted = next(iter(vco))
        report.expect(made is not None and math.isclose(made, wanted),
                      f"EHXPLLL makes a VCO of {made} MHz, the clock table needs {wanted:g} MHz")
        report.expect(VCO_RANGE[0] <= wanted <= VCO_RANGE[1],
                      f"VCO of {wanted:g} MHz is outside {VCO_RANGE[0]:g} to {VCO_RANGE[1]:g} MHz")
        report.expect(connections.get("CLKFB") == connections.get(feedback),
                      f"EHXPLLL CLKFB is {connections.get('CLKFB')}, the {feedback} net is "
                      f"{connections.get(feedback)}")

    # Remaining parameters and attributes
    for output in PLL_OUTPUTS:
        if output not in used_outputs:
            report.expect(parameters.get(f"{output}_ENABLE", "DISABLED") == "DISABLED",
                          f"EHXPLLL {output} is enabled but no clock of the table uses it")
    known = {"CLKI_DIV", "CLKFB_DIV", "FEEDBK_PATH"} | set(PLL_FIXED)
    for output in used_outputs:
        known |= {f"{output}_{item}" for item in ("DIV", "ENABLE", "CPHASE", "FPHASE")}
    for name, value in parameters.items():
        if name in PLL_FIXED:
            report.expect(value == PLL_FIXED[name], f"EHXPLLL {name} is {value}, expected {PLL_FIXED[name]}")
        elif name not in known:
            report.fail(f"EHXPLLL parameter {name} is not covered by the tables")
    for name, value in pll["attributes"].items():
        report.expect(PLL_ATTRIBUTES.get(name) == value, f"EHXPLLL attribute {name}={value} is not accepted")
    for name in sorted(set(PLL_ATTRIBUTES) - set(pll["attributes"])):
        report.fail(f"EHXPLLL attribute {name} is missing")

    for key in sorted(set(frequency) - used_frequency):
        report.fail(f"FREQUENCY {key[0]} {key[1]} belongs to no clock of the tables")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--top", required=True, help="FPGA top level source")
    parser.add_argument("--pins", required=True, help="pin and bank plan")
    parser.add_argument("--clocks", required=True, help="specification section with the clock table")
    parser.add_argument("--iodb", default=os.environ.get("TRELLIS_IODB", IODB))
    parser.add_argument("--package", default="CABGA381")
    args = parser.parse_args()
    report = Report()

    try:
        with open(args.top) as handle:
            top_text = strip_comments(handle.read())
        with open(args.iodb) as handle:
            iodb = json.load(handle)
        pins_tables = read_tables(args.pins, report)
        clock_tables = read_tables(args.clocks, report)
        locate, iobuf, frequency, lines = read_lpf(args.lpf, report)
    except (OSError, ValueError, ImportError) as error:
        print(f"check_constraints: FAIL cannot read the inputs: {error}")
        return 1

    _, ports = top_ports(top_text, report)
    pll = pll_instance(top_text, report)
    clock_rows = one_table(clock_tables, ("Index", "Clock", "Source", "Frequency"),
                           "clock table", report)

    pin_table = check_pins(pins_tables, ports, locate, iobuf, iodb, args.package, report)
    check_clocks(clock_rows, pins_tables, pin_table, pll, frequency, iodb, args.package, report)

    for error in report.errors:
        print(f"check_constraints: FAIL {error}")
    parameter_count = len(pll["parameters"]) + len(pll["attributes"]) if pll else 0
    print(f"check_constraints: {lines} LPF lines ({len(locate)} LOCATE, {len(iobuf)} IOBUF, "
          f"{len(frequency)} FREQUENCY), {len(ports)} ports, {parameter_count} PLL settings, "
          f"{report.checked} comparisons, {len(report.errors)} errors")
    return 1 if report.errors or report.checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
