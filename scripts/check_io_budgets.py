#!/usr/bin/env python3
# ===========================================================================
# check_io_budgets.py : interface timing budgets from their term tables
# ===========================================================================
"""Recomputes the slack of every interface budget of the interface
document from its term tables, and fails when a slack is negative, differs
from the document's slack tables, or cannot be computed."""

import argparse
import re
import sys

TOLERANCE = 0.005


class Budget:
    def __init__(self, sections):
        self.sections = sections
        self.errors = []

    def term(self, section, name, column):
        """Min or max of a term, 'min' or 'max'."""
        terms = self.sections.get(section, {}).get("terms", {})
        if name not in terms:
            raise KeyError(f"section {section}: no term '{name}'")
        value = terms[name][0 if column == "min" else 1]
        if value is None:
            raise KeyError(f"section {section}: term '{name}' has no {column} value")
        return value


# ---------------------------------------------------------------------------
# Document
# ---------------------------------------------------------------------------

def is_rule(line):
    return line.strip() != "" and set(line.strip()) <= {"=", " "}


def number(text):
    text = text.strip()
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        return text


def read_document(path):
    """Section number to its term table and slack tables."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    sections = {}
    section = None
    index = 0
    while index < len(lines):
        line = lines[index]
        heading = re.match(r"^(7\.\d+) ", line)
        if heading and index + 1 < len(lines) and set(lines[index + 1].strip()) == {"-"}:
            section = heading.group(1)
            sections[section] = {"terms": {}, "slack": {}}
            index += 2
            continue
        if not (is_rule(line) and index + 2 < len(lines) and is_rule(lines[index + 2])):
            index += 1
            continue
        starts = [i for i, ch in enumerate(line) if ch == "=" and (i == 0 or line[i - 1] == " ")]

        def fields(text):
            return [text[start:(starts[k + 1] if k + 1 < len(starts) else len(text))].strip()
                    for k, start in enumerate(starts)]

        header = fields(lines[index + 1])
        rows = []
        row = index + 3
        while row < len(lines) and not is_rule(lines[row]):
            if lines[row].strip():
                cells = fields(lines[row])
                if cells[0] == "" and rows:
                    rows[-1] = [f"{a} {b}".strip() for a, b in zip(rows[-1], cells)]
                else:
                    rows.append(cells)
            row += 1
        if section is not None:
            if header[:3] == ["Term", "Min (ns)", "Max (ns)"]:
                for cells in rows:
                    low, high = number(cells[1]), number(cells[2])
                    if isinstance(low, str) or isinstance(high, str):
                        raise ValueError(f"section {section}: unparsed term row '{cells[0]}'")
                    sections[section]["terms"][cells[0]] = (low, high)
            elif header[1:3] == ["Setup (ns)", "Hold (ns)"]:
                for cells in rows:
                    setup, hold = number(cells[1]), number(cells[2])
                    if not isinstance(setup, float) or not isinstance(hold, float):
                        raise ValueError(f"section {section}: unparsed slack row '{cells[0]}'")
                    sections[section]["slack"][cells[0]] = (setup, hold)
        index = row + 1
    return sections


# ---------------------------------------------------------------------------
# Budgets
# ---------------------------------------------------------------------------

def common(budget, name, column):
    return budget.term("7.1", name, column)


def sdram(budget):
    t = lambda name, column="max": budget.term("7.2", name, column)
    c = lambda name, column="max": common(budget, name, column)
    period = t("clk_sys period")
    device_edge = t("clk_sdram_phase after clk_sys, 180 degrees") + t("clock edge to output pin, clock and other pins")
    margin = t("clock and command traces, mismatch") + c("clock jitter, both edges of a path")

    # Launch on clk_sys, capture at the device edge of the same cycle
    arrival = t("clock edge to output pin, clock and other pins") + t("register to output cell, every output")
    setup = device_edge - arrival - t("SDRAM input setup, tIS and tDS", "min") - margin
    hold = period + t("clock edge to output pin, clock and other pins", "min") + \
        t("register to output cell, every output", "min") - device_edge - \
        t("SDRAM input hold, tIH and tDH", "min") - margin
    rows = {"commands and addresses at SDRAM": (setup, hold), "DQ, DQM and DQ enable at SDRAM": (setup, hold)}

    # Launch at the device edge, capture on the clk_sys edge after it
    jitter = c("clock jitter, both edges of a path")
    read_late = device_edge + t("SDRAM access time tAC at CAS latency 3") + \
        t("board and input delay, read data") + t("input cell to capture register, DQ")
    read_setup = 2 * period - read_late - c("register setup, fabric or I/O cell") - jitter
    read_early = device_edge + period + t("SDRAM output hold tOH", "min") + \
        t("board and input delay, read data", "min") + t("input cell to capture register, DQ", "min")
    read_hold = read_early - 2 * period - c("register hold, fabric or I/O cell") - jitter
    rows["read data at capture register"] = (read_setup, read_hold)
    return rows


def rgmii(budget):
    t = lambda name, column="max": budget.term("7.3", name, column)
    skew = t("ODDRX1F to ball, spread between TXC and data") + t("board traces, TXC against data, mismatch")
    if skew > t("transmitter skew allowed, TskewT"):
        budget.errors.append(f"7.3: TXC to data skew {skew:.2f} ns beyond TskewT")
    jitter = t("PLL output jitter, one edge")
    window = t("PHY input setup and hold behind its delay, each", "min")
    setup = t("PHY internal clock delay", "min") - skew - jitter - window
    hold = t("half period of clk_tx") - t("duty-cycle distortion of TXC at the ball") - skew - jitter - \
        t("PHY internal clock delay") - window
    return {"TXD and TX_CTL at the PHY": (setup, hold)}


def usb(budget):
    t = lambda name, column="max": budget.term("7.4", name, column)
    c = lambda name, column="max": common(budget, name, column)
    period = t("CLKOUT period")
    flight = lambda column: t("board flight, each way", column)
    tree = lambda column: c("clock tree, PCLK ball to registers", column)
    jitter = c("clock jitter, both edges of a path")
    rows = {}

    # Outputs: CLKOUT to the FPGA, register to the ball, back to the bridge
    required = period - t("setup of RD#, WR#, OE# and write data, bridge", "min")
    late = flight("max") + tree("max") + t("register to output cell, every output") + \
        c("output buffer, LVCMOS33, output cell to ball") + flight("max")
    early = flight("min") + tree("min") + t("register to output cell, every output", "min") + \
        c("output buffer, LVCMOS33, output cell to ball", "min") + flight("min")
    output = (required - late - jitter, early - t("hold of RD#, WR#, OE# and write data, bridge", "min") - jitter)
    for signal in ("D, write to bridge", "D enable", "WR#", "RD#", "OE#"):
        rows[signal] = output

    # Inputs: bridge clock-to-out, board, buffer and delay to the input cell
    arrive = lambda column: t("CLKOUT to RXF#, TXE# and read data, bridge", column) + flight(column) + \
        c("input buffer, LVCMOS33, ball to input cell", column) + \
        t("input delay, DELAYG of 80 taps", column) + t("input cell to register, D, RXF# and TXE#", column)
    setup = period + flight("min") + tree("min") - c("register setup, fabric or I/O cell") - jitter - arrive("max")
    hold = arrive("min") - flight("max") - tree("max") - c("register hold, fabric or I/O cell") - jitter
    for signal in ("D, read from bridge", "RXF#", "TXE#"):
        rows[signal] = (setup, hold)
    return rows


def sensor(budget):
    t = lambda name, column="max": budget.term("7.5", name, column)
    c = lambda name, column="max": common(budget, name, column)
    period = t("PCLK period at 80 MHz")
    jitter = c("clock jitter, both edges of a path")
    mismatch = t("board traces, PCLK against data, mismatch")
    launch = period / 2
    late = launch + t("sensor clock-to-out after falling PCLK") + mismatch + \
        c("input buffer, LVCMOS18, ball to input cell") + t("input cell to input register, both ports")
    setup = period + c("clock tree, PCLK ball to registers", "min") - c("register setup, fabric or I/O cell") - \
        jitter - late
    early = launch + period + t("sensor clock-to-out after falling PCLK", "min") - mismatch + \
        c("input buffer, LVCMOS18, ball to input cell", "min") + t("input cell to input register, both ports", "min")
    hold = early - period - c("clock tree, PCLK ball to registers") - c("register hold, fabric or I/O cell") - jitter
    return {"left": (setup, hold), "right": (setup, hold)}


def rgmii_rx(budget):
    t = lambda name, column="max": budget.term("7.6", name, column)
    c = lambda name, column="max": common(budget, name, column)
    skew = t("PHY output skew before its delay, TskewT") + t("board traces, RXC against data, mismatch")
    jitter = t("RXC jitter, one edge")
    data = lambda column: c("input buffer, LVCMOS25, ball to input cell", column) + \
        t("input delay, DELAYG of 30 taps", column) + t("input cell to IDDRX1F, RXD and RX_CTL", column)
    clock = lambda column: t("PHY internal receive clock delay", column) + \
        c("clock tree, PCLK ball to registers", column)
    setup = clock("min") - skew - jitter - data("max") - c("register setup, fabric or I/O cell")
    hold = t("half period of clk_rx") - t("duty-cycle distortion of RXC at the input cells") - skew - jitter - \
        clock("max") + data("min") - c("register hold, fabric or I/O cell")
    return {"RXD and RX_CTL at the IDDRX1F": (setup, hold)}


INTERFACES = (("7.2", "SDRAM", sdram), ("7.3", "RGMII transmit", rgmii), ("7.4", "USB bridge", usb),
              ("7.5", "sensor ports", sensor), ("7.6", "RGMII receive", rgmii_rx))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="timing budget chapter of the interface document")
    args = parser.parse_args()

    try:
        sections = read_document(args.timing)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    budget = Budget(sections)
    if "7.1" not in sections or not sections["7.1"]["terms"]:
        budget.errors.append("7.1: no table of common figures")

    print(f"{'Interface':<16} {'Path':<34} {'Setup':>7} {'Hold':>7}  Document")
    rows = 0
    for section, title, compute in INTERFACES:
        try:
            computed = compute(budget)
        except KeyError as error:
            budget.errors.append(str(error.args[0]))
            continue
        listed = sections.get(section, {}).get("slack", {})
        for path, (setup, hold) in computed.items():
            rows += 1
            document = listed.get(path)
            shown = "missing" if document is None else f"{document[0]:.2f} {document[1]:.2f}"
            print(f"{title:<16} {path:<34} {setup:7.2f} {hold:7.2f}  {shown}")
            if setup < 0 or hold < 0:
                budget.errors.append(f"{section} {path}: slack {setup:.2f} ns setup, {hold:.2f} ns hold")
            if document is None:
                budget.errors.append(f"{section} {path}: no row in the slack table")
            elif abs(document[0] - setup) > TOLERANCE or abs(document[1] - hold) > TOLERANCE:
                budget.errors.append(f"{section} {path}: document gives {document[0]:.2f} and {document[1]:.2f}, "
                                     f"computed {setup:.2f} and {hold:.2f}")
        for path in sorted(set(listed) - set(computed)):
            budget.errors.append(f"{section} {path}: slack row that no budget computes")

    for error in budget.errors:
        print(f"FAIL: {error}")
    if budget.errors:
        return 1
    print(f"PASS: {rows} paths, every slack at least 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
