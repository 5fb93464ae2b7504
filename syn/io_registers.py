# ===========================================================================
# io_registers.py : pad registers into the ECP5 I/O cells
# ===========================================================================
"""Yosys pass 'io_registers', loaded with 'plugin -i syn/io_registers.py'
and run on the mapped netlist of the FPGA top level with the pin document
as argument: io_registers -pins doc/iface/pins.rst"""

from pyosys import libyosys as ys

FF = "\\TRELLIS_FF"
LUT = "\\LUT4"
BUFFER = "\\TRELLIS_IO"
DELAY = "\\DELAYG"
ROLES = ("input", "output", "enable")

# Cell outputs of the types this pass reads; every other connection is a load
OUTPUTS = {FF: ("Q",), LUT: ("Z",), BUFFER: ("O",), DELAY: ("Z",)}


def port(name):
    return ys.IdString("\\" + name)


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def lut_table(function):
    """INIT of a LUT4 whose output is function(a, b, c) of its inputs A to C."""
    value = 0
    for index in range(16):
        if function(index & 1, (index >> 1) & 1, (index >> 2) & 1):
            value |= 1 << index
    return ys.Const(value, 16)


# ---------------------------------------------------------------------------
# Pin document
# ---------------------------------------------------------------------------

def is_rule(line):
    return line.strip() != "" and set(line.strip()) <= {"=", " "}


def table_fields(line, starts):
    fields = []
    for column, start in enumerate(starts):
        end = starts[column + 1] if column + 1 < len(starts) else len(line)
        fields.append(line[start:end].strip())
    return fields


def read_registers(path):
    """Port name to the roles of its I/O cell register, from the column
    Register of the pin tables. Tables without the column are skipped."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    registers = {}
    tables = 0
    index = 0
    while index + 2 < len(lines):
        if not (is_rule(lines[index]) and is_rule(lines[index + 2])):
            index += 1
            continue
        rule = lines[index]
        starts = [i for i, ch in enumerate(rule) if ch == "=" and (i == 0 or rule[i - 1] == " ")]
        header = table_fields(lines[index + 1], starts)
        row = index + 3
        while row < len(lines) and not is_rule(lines[row]):
            row += 1
        if header[:5] == ["Port", "Dir", "Ball", "Bank", "I/O type"] and "Register" in header:
            tables += 1
            column = header.index("Register")
            for line in lines[index + 3:row]:
                if line.strip() == "":
                    continue
                fields = table_fields(line, starts)
                if fields[0] == "":
                    ys.log_error(f"io_registers: {path}: continuation line in a pin table: '{line}'\n")
                roles = {word.strip() for word in fields[column].split(",") if word.strip()}
                unknown = roles - set(ROLES)
                if unknown:
                    ys.log_error(f"io_registers: {path}: {fields[0]} has register '{fields[column]}'\n")
                registers[fields[0]] = roles
        index = row + 1
    if tables == 0:
        ys.log_error(f"io_registers: {path} has no pin table with a column Register\n")
    return registers


# ---------------------------------------------------------------------------
# Pass
# ---------------------------------------------------------------------------

class IoRegisters(ys.Pass):

    def __init__(self):
        super().__init__("io_registers", "move pad registers into the ECP5 I/O cells")

    def help(self):
        ys.log("\n    io_registers -pins <pin document>\n\n")
        ys.log("Marks the register of every pin that the column Register of the pin tables\n")
        ys.log("names with syn_useioff, so that nextpnr packs it into the pin's IOLOGIC. A\n")
        ys.log("register shared with other loads or pins is duplicated first. Fails when a\n")
        ys.log("named register is missing or cannot share the I/O cell.\n")

    def execute(self, args, design):
        ys.log_header(design, "Executing IO_REGISTERS pass.\n")
        if len(args) != 3 or args[1] != "-pins":
            ys.log_cmd_error("io_registers: usage io_registers -pins <pin document>\n")
        registers = read_registers(args[2])
        module = design.top_module()
        if module is None:
            ys.log_error("io_registers: no top module\n")
        self.module = module
        self.serial = 0
        self.inverted_inputs = {}

        pins = self.port_bits()
        if not set(pins) & set(registers):
            ys.log(f"No port of {module.name.str()} is a pin of the tables, nothing to do.\n")
            return
        missing = sorted(set(pins) - set(registers), key=natural)
        if missing:
            ys.log_error(f"io_registers: ports not in the pin tables: {', '.join(missing)}\n")
        self.index()

        actions = []
        for pin in sorted(registers, key=natural):
            roles = registers[pin]
            if not roles:
                continue
            if pin not in pins:
                ys.log_error(f"io_registers: {pin} has a register in the pin tables but is not a port\n")
            actions.append(self.place(pin, pins[pin], roles))

        ys.log("\nPin               Role    Register\n")
        marked = 0
        for pin, registers_of_pin, notes in actions:
            for role in ROLES:
                if role in registers_of_pin:
                    cell = registers_of_pin[role]
                    ys.log(f"{pin:<17} {role:<7} {cell.name.str()} {notes.get(role, '')}\n")
                    marked += 1
        ys.log(f"\nMarked {marked} registers on {len(actions)} pins.\n")

    # -----------------------------------------------------------------------
    # Net index
    # -----------------------------------------------------------------------

    def port_bits(self):
        pins = {}
        for wire in self.module.wires_.values():
            if not (wire.port_input or wire.port_output):
                continue
            name = wire.name.str()[1:]
            for offset in range(wire.width):
                number = wire.start_offset + (wire.width - 1 - offset if wire.upto else offset)
                pin = f"{name}[{number}]" if wire.width > 1 else name
                pins[pin] = (wire, offset)
        return pins

    def index(self):
        """Driver and loads of every net, nets joined through connections."""
        self.parent = {}
        for left, right in self.module.connections():
            for a, b in zip(left.bits(), right.bits()):
                self.union(bit_key(a), bit_key(b))
        self.driver = {}
        self.loads = {}
        for cell in self.module.cells_.values():
            outputs = OUTPUTS.get(cell.type.str(), ())
            for name, signal in cell.connections().items():
                for bit in signal.bits():
                    if bit.wire is None:
                        continue
                    net = self.net(bit)
                    if name.str()[1:] in outputs:
                        self.driver[net] = (cell, name.str()[1:])
                    else:
                        self.loads.setdefault(net, []).append((cell, name.str()[1:]))
        self.port_loads = {}
        for wire in self.module.wires_.values():
            if wire.port_output:
                for offset in range(wire.width):
                    self.port_loads.setdefault(self.net(ys.SigBit(wire, offset)), []).append(
                        (wire.name.str(), offset))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            if rb[0] == "const":
                ra, rb = rb, ra
            self.parent[rb] = ra

    def net(self, bit):
        return self.find(bit_key(bit))

    def pin_of(self, cell, name):
        signal = cell.getPort(port(name))
        if signal.size() != 1:
            return None
        return signal.bits()[0]

    # -----------------------------------------------------------------------
    # New cells
    # -----------------------------------------------------------------------

    def new_name(self, stem):
        self.serial += 1
        return ys.IdString(f"$io_registers${stem}${self.serial}")

    def new_wire(self, stem):
        return ys.SigSpec(self.module.addWire(self.new_name(stem), 1))

    def copy_register(self, original, stem):
        copy = self.module.addCell(self.new_name(stem), ys.IdString(FF))
        for name, value in original.parameters.items():
            copy.setParam(name, value)
        for name, signal in original.connections().items():
            if name.str() != "\\Q":
                copy.setPort(name, signal)
        output = self.new_wire(stem)
        copy.setPort(port("Q"), output)
        return copy, output

    def add_lut(self, stem, function, inputs):
        lut = self.module.addCell(self.new_name(stem), ys.IdString(LUT))
        lut.setParam(port("INIT"), lut_table(function))
        for name, signal in zip("ABCD", list(inputs) + [ys.SigSpec(ys.State.S0, 1)] * 4):
            lut.setPort(port(name), signal)
        output = self.new_wire(stem)
        lut.setPort(port("Z"), output)
        return output

    def detach_port(self, wire, offset):
        """Give a port bit its own net, so that a new register can drive it
        alone, and move every other reference to a new wire."""
        target = (wire.name.str(), offset)
        inner = self.new_wire("net").bits()[0]

        def rewrite(signal):
            bits = signal.bits()
            if not any(bit_key(b) == target for b in bits):
                return None
            result = ys.SigSpec()
            for b in bits:
                result.append(inner if bit_key(b) == target else b)
            return result

        net = self.net(ys.SigBit(wire, offset))
        cells = [load[0] for load in self.loads.get(net, [])]
        if net in self.driver:
            cells.append(self.driver[net][0])
        for cell in cells:
            for name, signal in list(cell.connections().items()):
                changed = rewrite(signal)
                if changed is not None:
                    cell.setPort(name, changed)
        connections = []
        for left, right in self.module.connections():
            new_left, new_right = rewrite(left), rewrite(right)
            connections.append((new_left if new_left is not None else left,
                                new_right if new_right is not None else right))
        self.module.new_connections(connections)
        return ys.SigSpec(wire, offset, 1)

    # -----------------------------------------------------------------------
    # Registers of one pin
    # -----------------------------------------------------------------------

    def buffer_of(self, pin, wire, offset):
        net = self.net(ys.SigBit(wire, offset))
        buffers = [cell for cell, name in self.loads.get(net, [])
                   if cell.type.str() == BUFFER and name == "B"]
        if len(buffers) != 1:
            ys.log_error(f"io_registers: {pin} is bidirectional but has {len(buffers)} TRELLIS_IO cells\n")
        return buffers[0]

    def place(self, pin, location, roles):
        wire, offset = location
        bidirectional = wire.port_input and wire.port_output
        buffer = self.buffer_of(pin, wire, offset) if bidirectional else None
        if "enable" in roles and buffer is None:
            ys.log_error(f"io_registers: {pin} has an enable register but is not bidirectional\n")
        registers = {}
        notes = {}

        if "input" in roles:
            if not wire.port_input:
                ys.log_error(f"io_registers: {pin} has an input register but is an output\n")
            registers["input"] = self.input_register(pin, buffer, wire, offset)
        if "output" in roles:
            if not wire.port_output:
                ys.log_error(f"io_registers: {pin} has an output register but is an input\n")
            registers["output"], notes["output"] = self.output_register(pin, buffer, wire, offset)
        if "enable" in roles:
            registers["enable"], notes["enable"] = self.enable_register(pin, buffer)

        self.share_cell(pin, registers, notes)
        for role, cell in registers.items():
            cell.set_bool_attribute(ys.IdString("\\syn_useioff"), True)
            cell.set_string_attribute(ys.IdString("\\ioff_dir"), "input" if role == "input" else "output")
        return pin, registers, notes

    def input_register(self, pin, buffer, wire, offset):
        if buffer is None:
            net = self.net(ys.SigBit(wire, offset))
        else:
            net = self.net(self.pin_of(buffer, "O"))
        loads = [(cell, name) for cell, name in self.loads.get(net, [])
                 if not (buffer is not None and same(cell, buffer) and name == "B")]

        # A DELAYG between buffer and register sits in the same I/O cell
        if len(loads) == 1 and loads[0][0].type.str() == DELAY and loads[0][1] == "A":
            loads = self.loads.get(self.net(self.pin_of(loads[0][0], "Z")), [])
        if len(loads) != 1 or loads[0][0].type.str() != FF or loads[0][1] != "DI":
            found = ", ".join(f"{cell.type.str()[1:]}.{name}" for cell, name in loads) or "nothing"
            ys.log_error(f"io_registers: {pin} must feed one register alone, it feeds {found}\n")
        return loads[0][0]

    def output_register(self, pin, buffer, wire, offset):
        if buffer is None:
            net = self.net(ys.SigBit(wire, offset))
        else:
            net = self.net(self.pin_of(buffer, "I"))
        driver = self.driver.get(net)
        if driver is None or driver[0].type.str() != FF or driver[1] != "Q":
            what = f"{driver[0].type.str()[1:]}.{driver[1]}" if driver else "no cell"
            ys.log_error(f"io_registers: {pin} must be driven by a register, it is driven by {what}\n")
        register = driver[0]
        loads = [load for load in self.loads.get(net, []) if buffer is None or not same(load[0], buffer)]
        port_loads = self.port_loads.get(net, [])
        sole = not loads and (port_loads == [(wire.name.str(), offset)] if buffer is None else not port_loads)
        if sole:
            return register, ""

        # Shared with other loads or pins: a copy drives this pin alone
        copy, output = self.copy_register(register, "pad")
        if buffer is None:
            self.module.connect(self.detach_port(wire, offset), output)
        else:
            buffer.setPort(port("I"), output)
        return copy, f"copy of {register.name.str()}"

    def enable_register(self, pin, buffer):
        net = self.net(self.pin_of(buffer, "T"))
        driver = self.driver.get(net)
        inverted = False
        if driver is not None and driver[0].type.str() == LUT:
            source = self.single_input(driver[0])
            if source is not None:
                inverted, net = source
                driver = self.driver.get(net)
        if driver is None or driver[0].type.str() != FF or driver[1] != "Q":
            ys.log_error(f"io_registers: the enable of {pin} must come from a register alone\n")
        register = driver[0]

        # Every pin takes its own copy, so the enable register is never shared
        copy, output = self.copy_register(register, "enable")
        if inverted:
            key = register.name.str()
            if key not in self.inverted_inputs:
                self.inverted_inputs[key] = self.add_lut("enable_d", lambda a, b, c: not a,
                                                         [register.getPort(port("DI"))])
            copy.setPort(port("DI"), self.inverted_inputs[key])
            regset = register.getParam(port("REGSET")).decode_string() if register.hasParam(port("REGSET")) else "RESET"
            copy.setParam(port("REGSET"), ys.Const("SET" if regset == "RESET" else "RESET"))
        buffer.setPort(port("T"), output)
        return copy, f"{'inverted ' if inverted else ''}copy of {register.name.str()}"

    def single_input(self, lut):
        """(inverted, net) when a LUT4 passes or inverts one input, else None."""
        table = lut.getParam(port("INIT")).as_int()
        live = []
        fixed = 0
        for position, name in enumerate("ABCD"):
            bit = self.pin_of(lut, name)
            if bit is None:
                return None
            if bit.wire is None:
                fixed |= (1 if bit.data == ys.State.S1 else 0) << position
            else:
                live.append((position, bit))
        if len(live) != 1:
            return None
        position, bit = live[0]
        low = (table >> fixed) & 1
        high = (table >> (fixed | (1 << position))) & 1
        if low == high:
            return None
        return (low == 1, self.net(bit))

    # -----------------------------------------------------------------------
    # Settings one I/O cell shares
    # -----------------------------------------------------------------------

    def setting(self, cell, name, default):
        if not cell.hasParam(port(name)):
            return default
        return cell.getParam(port(name)).decode_string().strip()

    def signal(self, cell, name):
        if not cell.hasPort(port(name)):
            return None
        bit = self.pin_of(cell, name)
        if bit is None or bit.wire is None:
            return ("const", str(bit.data)) if bit is not None else None
        return self.net(bit)

    def enable_of(self, cell):
        mux = self.setting(cell, "CEMUX", "1")
        if mux in ("1", ""):
            return None
        return (self.signal(cell, "CE"), mux)

    def share_cell(self, pin, registers, notes):
        """The output and enable registers share the clock enable, clock and
        reset muxes of the output side, which nextpnr takes from whichever
        register it packs last. An output register whose enable differs from
        the enable register's is rebuilt without one."""
        output, enable = registers.get("output"), registers.get("enable")
        if output is not None and enable is not None and self.enable_of(output) != self.enable_of(enable):
            for role in ("output", "enable"):
                if self.enable_of(registers[role]) is not None:
                    registers[role] = self.drop_enable(registers[role])
                    notes[role] = (notes.get(role, "") + ", enable as a mux").lstrip(", ")

        cells = list(registers.values())
        clocks = {self.signal(cell, "CLK") for cell in cells}
        if len(clocks) != 1:
            ys.log_error(f"io_registers: the registers of {pin} have different clocks\n")
        enables = {self.enable_of(cell) for cell in cells} - {None}
        if len(enables) > 1:
            ys.log_error(f"io_registers: the registers of {pin} have different clock enables\n")

        # A reset tied low is removed, so that it cannot clash with a real one
        resets = {}
        for role, cell in registers.items():
            reset = self.signal(cell, "LSR")
            if reset == ("const", str(ys.State.S0)):
                cell.unsetPort(port("LSR"))
                reset = None
            elif reset is not None and reset[0] == "const":
                ys.log_error(f"io_registers: the {role} register of {pin} is held in reset\n")
            resets[role] = reset
        if len(set(resets.values()) - {None}) > 1:
            ys.log_error(f"io_registers: the registers of {pin} have different resets\n")
        if output is not None and enable is not None and (resets["output"] is None) != (resets["enable"] is None):
            ys.log_error(f"io_registers: only one of the output and enable registers of {pin} has a reset\n")

        # Mode, global reset and clock polarity are single settings of the cell
        modes = {self.setting(cell, "SRMODE", "LSR_OVER_CE") for role, cell in registers.items() if resets[role]}
        if len(modes) > 1:
            ys.log_error(f"io_registers: the registers of {pin} mix synchronous and asynchronous resets\n")
        mode = modes.pop() if modes else "ASYNC"
        for cell in cells:
            cell.setParam(port("SRMODE"), ys.Const(mode))
        if len({self.setting(cell, "GSR", "DISABLED") for cell in cells}) > 1:
            ys.log_error(f"io_registers: the registers of {pin} differ in GSR\n")
        if output is not None and enable is not None and \
                self.setting(registers["output"], "CLKMUX", "CLK") != self.setting(registers["enable"], "CLKMUX", "CLK"):
            ys.log_error(f"io_registers: the output and enable registers of {pin} use different clock edges\n")

    def drop_enable(self, register):
        """A copy of the register without clock enable, whose input takes the
        original's output while the enable is low. The original stays and
        holds the same value in every cycle."""
        copy, output = self.copy_register(register, "pad")
        enable, polarity = self.enable_of(register)
        select = register.getPort(port("CE"))
        data = register.getPort(port("DI"))
        held = register.getPort(port("Q"))
        if polarity == "INV":
            function = lambda a, b, c: b if c else a
        else:
            function = lambda a, b, c: a if c else b
        copy.setPort(port("DI"), self.add_lut("pad_d", function, [data, held, select]))
        copy.unsetPort(port("CE"))
        copy.setParam(port("CEMUX"), ys.Const("1"))

        self.repoint(register, output)
        return copy

    def repoint(self, register, output):
        """Move the pin load of a register's output to its copy."""
        own = register.getPort(port("Q")).bits()[0]
        for cell in list(self.module.cells_.values()):
            if cell.type.str() != BUFFER:
                continue
            for name in ("I", "T"):
                if cell.hasPort(port(name)) and bit_key(cell.getPort(port(name)).bits()[0]) == bit_key(own):
                    cell.setPort(port(name), output)
                    return
        ys.log_error(f"io_registers: {register.name.str()} drives no I/O cell\n")


def same(a, b):
    return a.name.str() == b.name.str()


def natural(name):
    stem, _, rest = name.partition("[")
    return (stem, int(rest.rstrip("]")) if rest else -1)


io_registers_pass = IoRegisters()
