#!/usr/bin/env python3
"""Registers, memories and partition pins that take logic from an asynchronously asserted reset."""
import argparse
import json
import random
import re
import sys
from collections import defaultdict

X = 2
PATTERNS = 256

# gate functions on 0, 1 and X
def t_not(a):
    return X if a == X else 1 - a

def t_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else X

def t_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else X

def t_xor(a, b):
    return X if X in (a, b) else a ^ b

def t_mux(a, b, s):
    if s == 0:
        return a
    if s == 1:
        return b
    return a if a == b and a != X else X

TERNARY = {
    "$_BUF_": lambda a: a,
    "$_NOT_": t_not,
    "$_AND_": t_and,
    "$_NAND_": lambda a, b: t_not(t_and(a, b)),
    "$_OR_": t_or,
    "$_NOR_": lambda a, b: t_not(t_or(a, b)),
    "$_XOR_": t_xor,
    "$_XNOR_": lambda a, b: t_not(t_xor(a, b)),
    "$_ANDNOT_": lambda a, b: t_and(a, t_not(b)),
    "$_ORNOT_": lambda a, b: t_or(a, t_not(b)),
    "$_MUX_": t_mux,
    "$_NMUX_": lambda a, b, s: t_not(t_mux(a, b, s)),
    "$_AOI3_": lambda a, b, c: t_not(t_or(t_and(a, b), c)),
    "$_OAI3_": lambda a, b, c: t_not(t_and(t_or(a, b), c)),
    "$_AOI4_": lambda a, b, c, d: t_not(t_or(t_and(a, b), t_and(c, d))),
    "$_OAI4_": lambda a, b, c, d: t_not(t_and(t_or(a, b), t_or(c, d))),
}

# the same on words of PATTERNS random values
MASK = (1 << PATTERNS) - 1
PARALLEL = {
    "$_BUF_": lambda a: a,
    "$_NOT_": lambda a: ~a & MASK,
    "$_AND_": lambda a, b: a & b,
    "$_NAND_": lambda a, b: ~(a & b) & MASK,
    "$_OR_": lambda a, b: a | b,
    "$_NOR_": lambda a, b: ~(a | b) & MASK,
    "$_XOR_": lambda a, b: a ^ b,
    "$_XNOR_": lambda a, b: ~(a ^ b) & MASK,
    "$_ANDNOT_": lambda a, b: a & ~b & MASK,
    "$_ORNOT_": lambda a, b: (a | ~b) & MASK,
    "$_MUX_": lambda a, b, s: (a & ~s | b & s) & MASK,
    "$_NMUX_": lambda a, b, s: ~(a & ~s | b & s) & MASK,
    "$_AOI3_": lambda a, b, c: ~(a & b | c) & MASK,
    "$_OAI3_": lambda a, b, c: ~((a | b) & c) & MASK,
    "$_AOI4_": lambda a, b, c, d: ~(a & b | c & d) & MASK,
    "$_OAI4_": lambda a, b, c, d: ~((a | b) & (c | d)) & MASK,
}

INPUT_PINS = {
    "$_BUF_": "A", "$_NOT_": "A", "$_MUX_": "ABS", "$_NMUX_": "ABS",
    "$_AOI3_": "ABC", "$_OAI3_": "ABC", "$_AOI4_": "ABCD", "$_OAI4_": "ABCD",
}


class Fail(Exception):
    pass


def net(bit):
    """A bit of the netlist: a number, or a constant 0, 1 or X."""
    if isinstance(bit, int):
        return bit
    return {"0": -1, "1": -2}.get(bit, -3)


CONSTANT = {-1: 0, -2: 1, -3: X}


class Netlist:
    def __init__(self, design, top, memories, clock_gates, ties):
        if top not in design["modules"]:
            raise Fail(f"module {top} is not in the netlist")
        module = design["modules"][top]
        boxes = {name for name, body in design["modules"].items() if body.get("attributes", {}).get("blackbox")}
        self.top_file = module.get("attributes", {}).get("src", "").split(":")[0]
        self.logic = []
        self.registers = []
        self.gates = {}
        self.box_inputs = []
        self.driver = {}
        self.scopes = {}
        unknown = defaultdict(int)

        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = {pin: [net(bit) for bit in bits] for pin, bits in cell["connections"].items()}
            if kind == "$scopeinfo":
                attributes = cell.get("attributes", {})
                self.scopes[attributes.get("hdlname", name).replace(" ", ".")] = attributes.get("module_src", "").split(":")[0]
            elif kind in TERNARY:
                inputs = [pins[pin][0] for pin in INPUT_PINS.get(kind, "AB")]
                output = pins["Y"][0]
                self.logic.append((kind, output, inputs, name))
                self.driver[output] = ("logic", len(self.logic) - 1)
            elif kind in clock_gates:
                self.gates[pins["GCLK"][0]] = (pins["CLK"][0], [pins[pin][0] for pin in sorted(pins) if pin not in ("CLK", "GCLK")], name)
                self.driver[pins["GCLK"][0]] = ("gate", name)
            elif kind.startswith("$_"):
                self.add_register(kind, name, pins, cell.get("attributes", {}).get("src", ""), unknown)
            elif kind in memories or kind in boxes:
                what = "memory" if kind in memories else "partition"
                directions = cell.get("port_directions", {})
                for pin, bits in sorted(pins.items()):
                    if directions.get(pin) == "input":
                        self.box_inputs.append((what, name, pin, bits))
                    elif directions.get(pin) == "output":
                        for bit in bits:
                            self.driver[bit] = ("box", name)
                    else:
                        raise Fail(f"{name} ({kind}): pin {pin} has no direction")
            else:
                unknown[kind] += 1
        if unknown:
            raise Fail("cells that the check cannot read: " + ", ".join(f"{kind} ({count})" for kind, count in sorted(unknown.items())))

        self.names = defaultdict(list)
        for name, entry in module["netnames"].items():
            if entry.get("hide_name"):
                continue
            offset = entry.get("offset", 0)
            width = len(entry["bits"])
            for position, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    index = offset + (width - 1 - position if entry.get("upto") else position)
                    self.names[bit].append((name, index, width))

        self.ties = {}
        for port, value in ties.items():
            if port not in module["ports"]:
                raise Fail(f"tied port {port} is not a port of {top}")
            for bit in module["ports"][port]["bits"]:
                self.ties[net(bit)] = value
        self.order_logic()

    def add_register(self, kind, name, pins, source, unknown):
        """Next state of a flop: its data, enable, synchronous and asynchronous controls."""
        parts = kind.strip("$_").split("_")
        family, flags = parts[0], parts[1] if len(parts) > 1 else ""
        register = {"name": name, "kind": kind, "source": source.split(":")[0], "q": pins["Q"][0],
                    "clock": pins.get("C", pins.get("E", [None]))[0], "d": pins["D"][0], "async": None}
        if family == "DFF" and len(flags) == 1:
            pass
        elif family == "DFF" and len(flags) == 3:
            register["async"] = (pins["R"][0], flags[1] == "P", -1 if flags[2] == "0" else -2)
        elif family == "DFFE" and len(flags) == 2:
            register["enable"] = (pins["E"][0], flags[1] == "P")
        elif family == "ALDFF" and len(flags) == 2:
            register["async"] = (pins["L"][0], flags[1] == "P", pins["AD"][0])
        elif family == "SDFF" and len(flags) == 3:
            register["sync"] = (pins["R"][0], flags[1] == "P", flags[2] == "1")
        elif family == "DLATCH" and len(flags) == 1:
            register["clock"] = None
            register["enable"] = (pins["E"][0], flags[0] == "P")
        else:
            unknown[kind] += 1
            return
        self.registers.append(register)

    def order_logic(self):
        """Logic cells from inputs to outputs; a loop is refused."""
        readers = defaultdict(list)
        waiting = []
        for index, (_, _, inputs, _) in enumerate(self.logic):
            count = 0
            for bit in set(inputs):
                if self.driver.get(bit, ("", None))[0] == "logic":
                    readers[bit].append(index)
                    count += 1
            waiting.append(count)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for reader in readers[self.logic[index][1]]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(self.logic):
            looped = [self.logic[index][3] for index, count in enumerate(waiting) if count > 0]
            raise Fail(f"combinational loop through {len(looped)} cells, e.g. {looped[0]}")
        self.logic = [self.logic[index] for index in order]
        self.driver = {bit: entry for bit, entry in self.driver.items() if entry[0] != "logic"}
        for index, (_, output, _, _) in enumerate(self.logic):
            self.driver[output] = ("logic", index)

    def simulate(self, fixed):
        """Values of every net with `fixed` nets set and all others unknown."""
        values = defaultdict(lambda: X)
        values.update(CONSTANT)
        values.update(self.ties)
        values.update(fixed)
        for kind, output, inputs, _ in self.logic:
            if output not in fixed:
                values[output] = TERNARY[kind](*(values[bit] for bit in inputs))
        return values

    def simulate_random(self, fixed, seed):
        """Values on PATTERNS random settings of every free net."""
        generator = random.Random(seed)
        words = {-1: 0, -2: MASK, -3: 0}
        words.update({bit: MASK * value for bit, value in self.ties.items()})
        words.update({bit: MASK * value for bit, value in fixed.items()})

        def word(bit):
            if bit not in words:
                words[bit] = generator.getrandbits(PATTERNS)
            return words[bit]

        for kind, output, inputs, _ in self.logic:
            if output not in fixed:
                words[output] = PARALLEL[kind](*(word(bit) for bit in inputs))
        return word

    def sensitive_inputs(self, baseline):
        """For each logic cell, the inputs that can change its output with the tied ports at their values."""
        result = []
        for kind, output, inputs, _ in self.logic:
            function = TERNARY[kind]
            values = [baseline[bit] for bit in inputs]
            open_inputs = set()
            for position, bit in enumerate(inputs):
                low = function(*values[:position], 0, *values[position + 1:])
                high = function(*values[:position], 1, *values[position + 1:])
                if low == X or high == X or low != high:
                    open_inputs.add(bit)
            result.append(open_inputs)
        return result

    def reach(self, root, sensitive):
        """Nets that a change of `root` can reach through logic."""
        reached = {root}
        for (_, output, inputs, _), open_inputs in zip(self.logic, sensitive):
            if any(bit in reached for bit in open_inputs):
                reached.add(output)
        return reached

    def clock_enables(self, bit, baseline, strict, name):
        """Enables of the clock gates on a clock path; a buffer or a tied mux passes the clock on."""
        enables = []
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            kind, where = self.driver.get(bit, ("port", None))
            if kind == "gate":
                clock, gate_enables, _ = self.gates[bit]
                enables.append(gate_enables)
                bit = clock
            elif kind == "logic":
                cell_kind, _, inputs, cell_name = self.logic[where]
                if cell_kind in ("$_BUF_", "$_NOT_"):
                    bit = inputs[0]
                elif cell_kind in ("$_MUX_", "$_NMUX_") and baseline[inputs[2]] != X:
                    bit = inputs[baseline[inputs[2]]]
                elif strict:
                    raise Fail(f"the clock of {name} passes through {cell_kind} {cell_name}, which the check does not follow")
                else:
                    break
            else:
                break
        return enables

    def best_name(self, bit, source=None):
        """A readable name for a bit: the register's own module first, then the shortest path."""
        candidates = self.names.get(bit, [])
        if not candidates:
            return None

        def module_file(name):
            prefix = name
            while "." in prefix:
                prefix = prefix.rsplit(".", 1)[0]
                if prefix in self.scopes:
                    return self.scopes[prefix]
            return self.top_file

        if source:
            own = [entry for entry in candidates if module_file(entry[0]) == source]
            if own:
                candidates = own
        return min(candidates, key=lambda entry: (-entry[0].count(".") if source else entry[0].count("."), len(entry[0]), entry[0]))


def next_state(register, enables, value, ternary=True):
    """Next state of one register bit from net values, with its clock's enables."""
    if ternary:
        mux, conjunction, disjunction, invert = t_mux, t_and, t_or, t_not
    else:
        mux, conjunction, disjunction = PARALLEL["$_MUX_"], PARALLEL["$_AND_"], PARALLEL["$_OR_"]
        invert = PARALLEL["$_NOT_"]
    state = value(register["d"])
    if "sync" in register:
        reset, high, one = register["sync"]
        active = value(reset) if high else invert(value(reset))
        state = mux(state, value(-2 if one else -1), active)
    if "enable" in register:
        enable, high = register["enable"]
        active = value(enable) if high else invert(value(enable))
        state = mux(value(register["q"]), state, active)
    for gate_enables in enables:
        open_gate = value(-1)
        for bit in gate_enables:
            open_gate = disjunction(open_gate, value(bit))
        state = mux(value(register["q"]), state, open_gate)
    if register["async"]:
        control, high, load = register["async"]
        active = value(control) if high else invert(value(control))
        state = mux(state, value(load), active)
    return state


def cone_inputs(register, enables):
    bits = [register["d"]]
    for key in ("sync", "enable", "async"):
        if register.get(key):
            bits.append(register[key][0])
    if register.get("async"):
        bits.append(register["async"][2])
    for gate_enables in enables:
        bits.extend(gate_enables)
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flattened generic netlist as Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--memory", action="append", default=[], help="memory macro cell")
    parser.add_argument("--clock-gate", action="append", default=[], help="clock gate cell with pins CLK and GCLK; its other inputs enable it")
    parser.add_argument("--tie", action="append", default=[], help="PORT=0 or PORT=1, as in functional mode")
    parser.add_argument("--held", help="write the registers that a reset in their cone holds at a constant")
    args = parser.parse_args()

    try:
        ties = {}
        for entry in args.tie:
            port, value = entry.split("=")
            ties[port] = int(value)
        with open(args.netlist) as handle:
            netlist = Netlist(json.load(handle), args.top, set(args.memory), set(args.clock_gate), ties)
        baseline = netlist.simulate({})

        # asynchronously asserted resets and the synchronizer stages among their flops
        roots = {}
        for register in netlist.registers:
            if register["async"]:
                load = register["async"][2]
                if load not in CONSTANT or CONSTANT[load] == X:
                    raise Fail(f"asynchronous load of {register['name']} with a value that is not constant")
                roots[register["q"]] = register
        stages = set()
        first_stages = set()
        for register in netlist.registers:
            if register["async"]:
                source = roots.get(register["d"])
                if register["d"] in CONSTANT or (source and source["async"][0] == register["async"][0]):
                    stages.add(register["q"])
                if source and source["async"][0] == register["async"][0]:
                    first_stages.add(register["d"])
        if not roots:
            raise Fail("no asynchronously asserted reset in the netlist")
        checked = [register for register in netlist.registers if register["q"] not in stages]
        if not checked:
            raise Fail("no register to check")

        # each reset is named after the net that its synchronizer drives in functional mode
        reset_names = {}
        for root in roots:
            copies = {root}
            for kind, output, inputs, _ in netlist.logic:
                if kind == "$_BUF_" and inputs[0] in copies:
                    copies.add(output)
                elif kind == "$_MUX_" and baseline[inputs[2]] != X and inputs[baseline[inputs[2]]] in copies:
                    copies.add(output)
            named = [entry for bit in copies for entry in netlist.names.get(bit, [])]
            best = min(named, key=lambda entry: (entry[0].count("."), len(entry[0]), entry[0])) if named else None
            reset_names[root] = (best[0] if best[2] == 1 else f"{best[0]}[{best[1]}]") if best else roots[root]["name"]

        widths = defaultdict(int)
        for register in checked:
            register["enables"] = netlist.clock_enables(register["clock"], baseline, True, register["name"])
            label = netlist.best_name(register["q"], register["source"])
            register["label"] = label[0] if label else register["name"]
            widths[register["label"]] += 1
        pins = []
        for what, cell, pin, bits in netlist.box_inputs:
            for index, bit in enumerate(bits):
                enables = netlist.clock_enables(bit, baseline, False, cell)
                pins.append((what, cell, pin, index, [bit] + [enable for group in enables for enable in group]))

        sensitive = netlist.sensitive_inputs(baseline)
        offending = defaultdict(lambda: [0, 0, 0])
        held = defaultdict(int)
        pin_hits = defaultdict(set)
        for root in sorted(roots):
            reached = netlist.reach(root, sensitive)
            asserted = CONSTANT[roots[root]["async"][2]]
            values = netlist.simulate({root: asserted})
            random_value = None
            for register in checked:
                if not any(bit in reached for bit in cone_inputs(register, register["enables"])):
                    continue
                label = register["label"]
                if next_state(register, register["enables"], lambda bit: values[bit]) != X:
                    held[(root, label)] += 1
                    continue
                if random_value is None:
                    random_value = netlist.simulate_random({root: asserted}, root)
                word = next_state(register, register["enables"], random_value, ternary=False)
                entry = offending[(root, label)]
                entry[0] += 1
                entry[1] += 1 if 0 < word < MASK else 0
                entry[2] = widths[label]
            for what, cell, pin, index, bits in pins:
                if any(bit in reached for bit in bits):
                    pin_hits[(root, what, cell, pin)].add(index)
    except (Fail, OSError, ValueError, KeyError) as error:
        print(f"RESET LOGIC FAIL: the check did not run: {error}")
        sys.exit(1)

    driven = sorted({reset_names[root] for root in roots if root not in first_stages})
    print(f"asynchronously asserted resets: {', '.join(driven)} ({len(stages)} synchronizer flops exempt)")
    print(f"registers: {len(checked)} bits, {sum(1 for register in checked if register['enables'])} of them on gated clocks; "
          f"memory and partition inputs: {len(pins)} bits")
    print(f"held at a constant while a reset in their cone is asserted: {sum(held.values())} bits of {len(held)} registers")
    if args.held:
        with open(args.held, "w") as handle:
            handle.writelines(f"{reset_names[root]} {label} {bits}\n" for (root, label), bits in sorted(held.items()))

    unconfirmed = 0
    for (root, label), (bits, witnessed, total) in sorted(offending.items(), key=lambda item: (reset_names[item[0][0]], item[0][1])):
        note = "" if witnessed == bits else f", {bits - witnessed} unknown in ternary evaluation alone"
        unconfirmed += bits - witnessed
        print(f"FAIL: {reset_names[root]} -> register {label} ({bits} of {total} bits{note})")
    for (root, what, cell, pin), indexes in sorted(pin_hits.items(), key=lambda item: (reset_names[item[0][0]], item[0][2], item[0][3])):
        print(f"FAIL: {reset_names[root]} -> {what} {cell} pin {pin} ({len(indexes)} bits)")

    failures = len(offending) + len(pin_hits)
    if unconfirmed:
        print(f"{unconfirmed} flagged register bits kept one value on all {PATTERNS} random settings and may be constant")
    if failures:
        print(f"RESET LOGIC FAIL: {failures} endpoints take logic from an asynchronously asserted reset")
        sys.exit(1)
    print("RESET LOGIC PASS")


if __name__ == "__main__":
    main()
