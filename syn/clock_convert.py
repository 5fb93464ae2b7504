# ===========================================================================
# clock_convert.py : gated and divided clocks to clock enables
# ===========================================================================
"""Yosys pass 'clock_convert', loaded with 'plugin -i syn/clock_convert.py'
and run on the flattened design after coarse synthesis, while icg_x1 and
ckdiv2_x1 are still black box instances."""

from pyosys import libyosys as ys

ICG = "\\icg_x1"
DIVIDER = "\\ckdiv2_x1"

# Registers with a clock pin, and the type that adds an enable
ENABLE_TYPES = {
    "$dff": "$dffe", "$dffe": "$dffe",
    "$adff": "$adffe", "$adffe": "$adffe",
    "$aldff": "$aldffe", "$aldffe": "$aldffe",
    "$dffsr": "$dffsre", "$dffsre": "$dffsre",
    "$sdff": "$sdffce", "$sdffce": "$sdffce",
    "$sdffe": "$sdffe",
}
MEMORY_TYPES = ("$mem", "$mem_v2")
TRIGGER_TYPES = ("$print", "$check")
TRANSPARENT_TYPES = ("$buf", "$pos")


def port(name):
    return ys.IdString("\\" + name)


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class ClockConvert(ys.Pass):

    def __init__(self):
        super().__init__("clock_convert", "convert gated and divided clocks to enables")

    def help(self):
        ys.log("\n    clock_convert\n\n")
        ys.log("Moves registers and memory ports on icg_x1 and ckdiv2_x1 outputs to the\n")
        ys.log("source clock with a clock enable, then removes the cell instances.\n")

    # -----------------------------------------------------------------------
    # Net identity
    # -----------------------------------------------------------------------

    def build_aliases(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                self.union(bit_key(a), bit_key(b))
        for cell in list(module.cells_.values()):
            if cell.type.str() in TRANSPARENT_TYPES:
                a = cell.getPort(port("A")).bits()
                y = cell.getPort(port("Y")).bits()
                for a_bit, y_bit in zip(a, y):
                    self.union(bit_key(a_bit), bit_key(y_bit))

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
            # Keep a constant or a port as the representative
            if rb[0] == "const" or self.is_port.get(rb, False):
                ra, rb = rb, ra
            self.parent[rb] = ra

    def net(self, bit):
        return self.find(bit_key(bit))

    # -----------------------------------------------------------------------
    # Enable logic
    # -----------------------------------------------------------------------

    def new_name(self):
        self.serial += 1
        return ys.IdString(f"$clock_convert${self.serial}")

    def and_enable(self, a, b):
        if a is None:
            return b
        if b is None:
            return a
        return self.module.And(self.new_name(), a, b)

    def active_high(self, signal, polarity):
        if polarity:
            return signal
        return self.module.Not(self.new_name(), signal)

    def single_bit(self, cell, name):
        signal = cell.getPort(port(name))
        if signal.size() != 1:
            ys.log_error(f"clock_convert: port {name} of {cell.name.str()} is not one bit\n")
        return signal

    # -----------------------------------------------------------------------
    # Derived clocks
    # -----------------------------------------------------------------------

    def derive(self, clock, trail=()):
        """Source clock and enable (None for always) of a one-bit clock signal."""
        net = self.net(clock.bits()[0])
        if net in self.derived:
            return self.derived[net]
        if net in trail:
            ys.log_error("clock_convert: clock loop through " + ", ".join(n[0] for n in trail) + "\n")
        trail = trail + (net,)
        if net in self.gate_outputs:
            cell = self.gate_outputs[net]
            source, enable = self.derive(self.single_bit(cell, "CK"), trail)
            gate = self.single_bit(cell, "E")
            test = cell.getPort(port("SE"))
            if test.size() and not test.is_fully_zero():
                gate = self.module.Or(self.new_name(), gate, test)
            result = (source, self.and_enable(enable, gate))
        elif net in self.divider_outputs:
            cell = self.divider_outputs[net]
            source, enable = self.derive(self.single_bit(cell, "CK"), trail)
            phase = self.phases[cell.name.str()]
            result = (source, self.and_enable(enable, self.module.Not(self.new_name(), phase)))
        else:
            result = (clock, None)
        self.derived[net] = result
        return result

    def is_derived(self, bit):
        net = self.net(bit)
        return net in self.gate_outputs or net in self.divider_outputs

    # -----------------------------------------------------------------------
    # Register and memory conversion
    # -----------------------------------------------------------------------

    def convert_register(self, cell):
        kind = cell.type.str()
        clock = self.single_bit(cell, "CLK")
        if not self.is_derived(clock.bits()[0]):
            return False
        if not cell.getParam(port("CLK_POLARITY")).as_bool():
            ys.log_error(f"clock_convert: {cell.name.str()} uses the falling edge of a derived clock\n")
        source, gate = self.derive(clock)
        enable = None
        if cell.hasPort(port("EN")):
            enable = self.active_high(cell.getPort(port("EN")),
                                      cell.getParam(port("EN_POLARITY")).as_bool())
        if kind == "$sdffe":
            # Reset wins over enable here, so the reset must be gated as well
            reset = self.active_high(cell.getPort(port("SRST")),
                                     cell.getParam(port("SRST_POLARITY")).as_bool())
            cell.setPort(port("SRST"), self.and_enable(reset, gate))
            cell.setParam(port("SRST_POLARITY"), ys.Const(1, 1))
        cell.type = ys.IdString(ENABLE_TYPES[kind])
        cell.setPort(port("CLK"), source)
        cell.setPort(port("EN"), self.and_enable(enable, gate))
        cell.setParam(port("EN_POLARITY"), ys.Const(1, 1))
        return True

    def convert_memory(self, cell):
        changed = False
        for side in ("RD", "WR"):
            count = cell.getParam(port(side + "_PORTS")).as_int()
            if count == 0:
                continue
            clocks = cell.getPort(port(side + "_CLK"))
            clocked = cell.getParam(port(side + "_CLK_ENABLE"))
            polarity = cell.getParam(port(side + "_CLK_POLARITY"))
            enables = cell.getPort(port(side + "_EN"))
            width = enables.size() // count
            new_clocks = ys.SigSpec()
            new_enables = ys.SigSpec()
            new_resets = ys.SigSpec()
            resets = cell.getPort(port("RD_SRST")) if side == "RD" else None
            for index in range(count):
                clock = clocks.extract(index, 1)
                enable = enables.extract(index * width, width)
                reset = resets.extract(index, 1) if resets is not None else None
                if clocked.at(index) == ys.State.S1 and self.is_derived(clock.bits()[0]):
                    if polarity.at(index) != ys.State.S1:
                        ys.log_error(f"clock_convert: memory {cell.name.str()} uses the falling edge of a derived clock\n")
                    source, gate = self.derive(clock)
                    clock = source
                    enable = self.gate_bits(enable, gate)
                    if reset is not None and not reset.is_fully_zero():
                        reset = self.module.And(self.new_name(), reset, gate)
                    changed = True
                new_clocks.append(clock)
                new_enables.append(enable)
                if reset is not None:
                    new_resets.append(reset)
            cell.setPort(port(side + "_CLK"), new_clocks)
            cell.setPort(port(side + "_EN"), new_enables)
            if resets is not None:
                cell.setPort(port("RD_SRST"), new_resets)
        if changed and cell.has_attribute(ys.IdString("\\no_rw_check")):
            self.mark_collisions_undefined(cell)
        return changed

    def gate_bits(self, enable, gate):
        """AND each distinct enable bit with the gate once, so that write
        enables shared by a whole word stay one signal for memory mapping."""
        gated = {}
        result = ys.SigSpec()
        for bit in enable.bits():
            key = bit_key(bit)
            if key not in gated:
                gated[key] = self.module.And(self.new_name(), ys.SigSpec(bit, 1), gate)
            result.append(gated[key])
        return result

    def mark_collisions_undefined(self, cell):
        """Ports that now share a clock read an undefined word on a collision."""
        reads = cell.getParam(port("RD_PORTS")).as_int()
        writes = cell.getParam(port("WR_PORTS")).as_int()
        if reads == 0 or writes == 0:
            return
        read_clocks = [self.net(b) for b in cell.getPort(port("RD_CLK")).bits()]
        write_clocks = [self.net(b) for b in cell.getPort(port("WR_CLK")).bits()]
        transparent = cell.getParam(port("RD_TRANSPARENCY_MASK"))
        mask = cell.getParam(port("RD_COLLISION_X_MASK"))
        for r in range(reads):
            for w in range(writes):
                index = r * writes + w
                if read_clocks[r] == write_clocks[w] and transparent.at(index) != ys.State.S1:
                    mask.set(index, ys.State.S1)
        cell.setParam(port("RD_COLLISION_X_MASK"), mask)

    def convert_trigger(self, cell):
        triggers = cell.getPort(port("TRG"))
        if not cell.getParam(port("TRG_ENABLE")).as_bool() or triggers.size() == 0:
            return False
        if not any(self.is_derived(b) for b in triggers.bits()):
            return False
        if triggers.size() != 1:
            ys.log_error(f"clock_convert: {cell.name.str()} has several triggers on a derived clock\n")
        source, gate = self.derive(triggers)
        cell.setPort(port("TRG"), source)
        cell.setPort(port("EN"), self.and_enable(cell.getPort(port("EN")), gate))
        return True

    # -----------------------------------------------------------------------
    # Pass
    # -----------------------------------------------------------------------

    def execute(self, args, design):
        ys.log_header(design, "Executing CLOCK_CONVERT pass.\n")
        for module in design.selected_whole_modules_warn():
            if module.get_bool_attribute(ys.IdString("\\keep_hierarchy")) or \
               module.name.str() in (ICG, DIVIDER):
                continue
            self.convert_module(module)

    def convert_module(self, module):
        self.module = module
        self.serial = 0
        self.is_port = {}
        for wire in list(module.wires_.values()):
            if wire.port_input or wire.port_output:
                for offset in range(wire.width):
                    self.is_port[(wire.name.str(), offset)] = True
        self.build_aliases(module)

        gates = [c for c in module.cells_.values() if c.type.str() == ICG]
        dividers = [c for c in module.cells_.values() if c.type.str() == DIVIDER]
        if not gates and not dividers:
            ys.log(f"No clock gate or divider in {module.name.str()}.\n")
            return

        # Cell outputs
        self.gate_outputs = {}
        self.divider_outputs = {}
        for cell in gates:
            self.gate_outputs[self.net(self.single_bit(cell, "GCK").bits()[0])] = cell
        for cell in dividers:
            self.divider_outputs[self.net(self.single_bit(cell, "CKO").bits()[0])] = cell

        # Phase registers, one per divider, on the divider's own source
        self.phases = {}
        for cell in dividers:
            phase = cell.getPort(port("PH"))
            if phase.size() == 0:
                phase = ys.SigSpec(module.addWire(self.new_name(), 1))
            self.phases[cell.name.str()] = phase

        self.derived = {}
        for cell in gates + dividers:
            self.derive(self.single_bit(cell, "CK"))

        # Consumers
        converted = {"register": 0, "memory": 0, "trigger": 0}
        for cell in list(module.cells_.values()):
            kind = cell.type.str()
            if kind in (ICG, DIVIDER) or kind in TRANSPARENT_TYPES:
                continue
            if kind in ENABLE_TYPES:
                converted["register"] += self.convert_register(cell)
            elif kind in MEMORY_TYPES:
                converted["memory"] += self.convert_memory(cell)
            elif kind in TRIGGER_TYPES:
                converted["trigger"] += self.convert_trigger(cell)
            else:
                self.check_other(cell)

        # Replace the cells
        for cell in dividers:
            self.replace_divider(cell)
        for cell in gates:
            self.replace_gate(cell)
        ys.log(f"Converted {converted['register']} registers, {converted['memory']} memories and "
               f"{converted['trigger']} print or check cells, removed {len(gates)} clock gates "
               f"and {len(dividers)} dividers in {module.name.str()}.\n")

    def check_other(self, cell):
        for name, signal in cell.connections().items():
            if not any(self.is_derived(b) for b in signal.bits()):
                continue
            if cell.input(name) and cell.type.str().startswith("$") and not cell.type.str().startswith("$_"):
                ys.log_warning(f"clock_convert: derived clock used as data by {cell.name.str()}\n")
            else:
                ys.log_error(f"clock_convert: cannot convert {cell.type.str()} {cell.name.str()} "
                             f"on port {name.str()}, which a derived clock drives\n")

    def replace_divider(self, cell):
        module = self.module
        clock = self.single_bit(cell, "CK")
        source, enable = self.derive(clock)
        phase = self.phases[cell.name.str()]
        reset = cell.getPort(port("RN"))
        output = cell.getPort(port("CKO"))
        toggle = module.Not(self.new_name(), phase)
        if enable is None:
            module.addAdff(self.new_name(), source, reset, toggle, phase,
                           ys.Const(0, 1), True, False)
        else:
            module.addAdffe(self.new_name(), source, enable, reset, toggle, phase,
                            ys.Const(0, 1), True, True, False)
        module.remove(cell)
        if output.size():
            module.connect(output, phase)

    def replace_gate(self, cell):
        module = self.module
        clock = cell.getPort(port("CK"))
        gate = cell.getPort(port("E"))
        test = cell.getPort(port("SE"))
        output = cell.getPort(port("GCK"))
        module.remove(cell)
        if output.size():
            if test.size():
                gate = module.Or(self.new_name(), gate, test)
            module.connect(output, module.And(self.new_name(), clock, gate))


clock_convert_pass = ClockConvert()
