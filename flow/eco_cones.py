"""Finds the registers that a functional change touches and writes the edits that copy their
fan-in cones from the new synthesis into the released layout."""

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"__(df|dl|sdf|sdl|edf|sedf)\w*$|^sky130_sram_")
TIE = "sky130_fd_sc_hd__conb_1"
TREE_PINS = {"CLK", "GATE", "RESET_B", "SET_B", "clk0", "clk1"}


def draw(seed, width):
    """Random bits with a probability of 1 drawn for each source between 1/16 and 15/16, so
    that wide decodes and compares are reached as well as with even odds."""
    generator = random.Random(seed)
    words = [generator.getrandbits(width) for _ in range(4)]
    kind = generator.randrange(7)
    if kind == 0:
        return words[0]
    if kind in (1, 2, 3):
        result = words[0]
        for word in words[1:kind + 1]:
            result &= word
        return result
    result = words[0]
    for word in words[1:kind - 2]:
        result |= word
    return result


def source_value(label, batch, width, pattern):
    """Random bits, or with a pattern, its value in the first lane and that value with one bit
    in 32 flipped in the others, to find every sink that differs near a counterexample."""
    if pattern is None:
        return draw(f"{batch} {label}", width)
    generator = random.Random(f"{batch} {label}")
    flips = generator.getrandbits(width)
    for _ in range(4):
        flips &= generator.getrandbits(width)
    flips &= ~1
    base = ((1 << width) - 1) if pattern.get(label, 0) else 0
    return base ^ flips


class Liberty:
    """Output functions of the combinational cells, as Python expressions on pin names."""

    def __init__(self, path):
        self.functions = {}
        self.rows = {}
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
                if re.search(r"[^\w\s~&|^()]", text):
                    sys.exit(f"eco_cones: function of {cell}/{pin} not read: {match.group(1)}")
                self.functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")


class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"]["heuchera_dpd"]
        self.cells = module["cells"]
        self.driver = {}
        self.loads = {}
        self.port_bit = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_bit[bit] = (label, port["direction"])
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
                else:
                    self.loads.setdefault(bit, []).append(("port", label))
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if direction == "output":
                        if bit in self.driver:
                            sys.exit(f"eco_cones: bit {bit} has two drivers")
                        self.driver[bit] = (name, label)
                    else:
                        self.loads.setdefault(bit, []).append((name, label))
        self.memo = {}

    def is_leaf_cell(self, name):
        cell_type = self.cells[name]["type"]
        return bool(SEQUENTIAL.search(cell_type)) or cell_type == TIE

    def inputs(self, name):
        cell = self.cells[name]
        for pin in sorted(cell["connections"]):
            if cell["port_directions"][pin] == "output":
                continue
            bits = cell["connections"][pin]
            for index, bit in enumerate(bits):
                yield (pin if len(bits) == 1 else f"{pin}[{index}]"), bit

    def signature(self, bit):
        """Structure of the logic behind a bit, with gate names left out and cones ending at
        registers, macros, ties, ports and constants, which keep their names."""
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if isinstance(top, str):
                self.memo[top] = f"const {top}"
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.memo[top] = "undriven"
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                self.memo[top] = f"port {pin}"
                stack.pop()
                continue
            if self.is_leaf_cell(name):
                leaf = "tie" if self.cells[name]["type"] == TIE else name
                self.memo[top] = f"leaf {leaf} {pin}"
                stack.pop()
                continue
            pending = [b for _, b in self.inputs(name) if b not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = self.cells[name]["type"] + " " + pin + "(" + ",".join(
                f"{p}={self.memo[b]}" for p, b in self.inputs(name)) + ")"
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[bit]

    def simulate(self, library, batch, width, pattern=None):
        """Values of every bit for one batch of random patterns. Registers, macros and input
        ports take values drawn from their names, so two netlists see the same patterns."""
        mask = (1 << width) - 1
        value = {"0": 0, "1": mask, "x": 0, "z": 0}
        order = []
        for name, cell in self.cells.items():
            if self.is_leaf_cell(name):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] != "output":
                        continue
                    for index, bit in enumerate(bits):
                        if cell["type"] == TIE:
                            value[bit] = mask if pin == "HI" else 0
                        else:
                            label = pin if len(bits) == 1 else f"{pin}[{index}]"
                            value[bit] = source_value(f"leaf:{name}:{label}", batch, width, pattern)
            else:
                order.append(name)
        for bit, (label, direction) in self.port_bit.items():
            if direction == "input":
                value[bit] = source_value(f"port:{label}", batch, width, pattern)
        # Topological order by a depth-first walk from each gate output
        done = set()
        for start in order:
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if expanded:
                    cell = self.cells[name]
                    pins = {}
                    for pin, bits in cell["connections"].items():
                        if cell["port_directions"][pin] != "output":
                            pins[pin] = value.get(bits[0], 0)
                    for pin, bits in cell["connections"].items():
                        if cell["port_directions"][pin] == "output":
                            function = library.functions.get((cell["type"], pin))
                            if function is None:
                                sys.exit(f"eco_cones: no function for {cell['type']}/{pin}")
                            value[bits[0]] = eval(function, {}, pins) & mask
                    done.add(name)
                    continue
                stack.append((name, True))
                for _, bit in self.inputs(name):
                    source = self.driver.get(bit) if not isinstance(bit, str) else None
                    if source and source[0] != "port" and not self.is_leaf_cell(source[0]) \
                            and source[0] not in done:
                        stack.append((source[0], False))
        return value

    def write_blif(self, path, library, sinks, sources):
        """The cones of the given sinks as a BLIF network, cut at registers, macros and ports."""
        names = {}

        def net(bit):
            if isinstance(bit, str):
                return "const_" + bit
            source = self.driver.get(bit)
            if source is None:
                return "const_0"
            name, pin = source
            if name == "port":
                return f"port:{pin}"
            if self.is_leaf_cell(name):
                if self.cells[name]["type"] == TIE:
                    return "const_1" if pin == "HI" else "const_0"
                return f"leaf:{name}:{pin}"
            return names.setdefault(bit, f"n{bit}")

        lines = [".model cones", ".inputs " + " ".join(sorted(sources)), ".outputs " + " ".join(
            f"sink:{n}:{p}" for n, p in sinks)]
        lines += [".names const_0", ".names const_1", "1"]
        gates = []
        listed = set()
        stack = [b for b in (self.sink_bit(n, p) for n, p in sinks)]
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen or bit not in self.driver:
                continue
            seen.add(bit)
            name, _ = self.driver[bit]
            if name == "port" or self.is_leaf_cell(name) or name in listed:
                continue
            gates.append(name)
            listed.add(name)
            stack.extend(b for _, b in self.inputs(name))
        for name in gates:
            cell = self.cells[name]
            inputs = [(p, b) for p, b in self.inputs(name)]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output" or not bits:
                    continue
                key = (cell["type"], pin, tuple(p for p, _ in inputs))
                if key not in library.rows:
                    function = library.functions[(cell["type"], pin)]
                    rows = []
                    for pattern in range(1 << len(inputs)):
                        pins = {p: (pattern >> i) & 1 for i, (p, _) in enumerate(inputs)}
                        if eval(function, {}, pins) & 1:
                            rows.append("".join(str((pattern >> i) & 1) for i in range(len(inputs))) + " 1")
                    library.rows[key] = rows
                lines.append(".names " + " ".join(net(b) for _, b in inputs) + " " + net(bits[0]))
                lines += library.rows[key]
        for name, pin in sinks:
            lines.append(f".names {net(self.sink_bit(name, pin))} sink:{name}:{pin}")
            lines.append("1 1")
        lines.append(".end")
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")

    def sink_bit(self, name, pin):
        if name == "port":
            return [b for b, (label, _) in self.port_bit.items() if label == pin][0]
        return dict(self.inputs(name))[pin]

    def sources(self):
        result = {f"port:{label}" for label, direction in self.port_bit.values() if direction == "input"}
        for name, cell in self.cells.items():
            if self.is_leaf_cell(name) and cell["type"] != TIE:
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        result |= {f"leaf:{name}:{pin}" if len(bits) == 1 else f"leaf:{name}:{pin}[{i}]"
                                   for i in range(len(bits))}
        return result

    def sinks(self):
        """Every input pin of a register or macro, and every output port, with its signature."""
        result = {}
        for name, cell in self.cells.items():
            if not self.is_leaf_cell(name) or cell["type"] == TIE:
                continue
            for pin, bit in self.inputs(name):
                result[(name, pin)] = self.signature(bit)
        for bit, (label, direction) in self.port_bit.items():
            if direction == "output":
                result[("port", label)] = self.signature(bit)
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--batches", type=int, default=2)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    released = Netlist(args.released)
    changed = Netlist(args.changed)

    # REGISTERS
    old_leaves = {n for n in released.cells if released.is_leaf_cell(n) and released.cells[n]["type"] != TIE}
    new_leaves = {n for n in changed.cells if changed.is_leaf_cell(n) and changed.cells[n]["type"] != TIE}
    removed = sorted(old_leaves - new_leaves)
    if removed:
        sys.exit(f"eco_cones: registers or macros removed, which this stage does not handle: {removed[:10]}")
    added = sorted(new_leaves - old_leaves)
    for name in new_leaves & old_leaves:
        if released.cells[name]["type"] != changed.cells[name]["type"]:
            sys.exit(f"eco_cones: {name} changes type, which this stage does not handle")
    old_sinks = released.sinks()
    new_sinks = changed.sinks()
    if set(old_sinks) - set(new_sinks):
        sys.exit("eco_cones: sinks removed, which this stage does not handle")
    differing = [s for s in new_sinks if s[0] not in added and new_sinks[s] != old_sinks.get(s)]

    # FUNCTION
    # Synthesis maps the whole design again, so many cones differ in structure only. A sink is
    # taken as changed when random patterns on the registers and ports give it another value.
    # Sign-off's equivalence check proves the result.
    library = Liberty(args.liberty)
    width = 4096
    rewired = set()

    def compare(batch, pattern):
        old_values = released.simulate(library, batch, width, pattern)
        new_values = changed.simulate(library, batch, width, pattern)
        for name, pin in differing:
            if (name, pin) in rewired:
                continue
            old_bit = released.sink_bit(name, pin)
            new_bit = changed.sink_bit(name, pin)
            if old_values.get(old_bit, 0) != new_values.get(new_bit, 0):
                rewired.add((name, pin))

    for batch in range(args.batches):
        compare(batch, None)
    print(f"eco_cones: {len(differing)} sinks differ in structure, {len(rewired)} in value")

    # PROOF
    # ABC's equivalence check takes the sinks that the patterns left equal. A counterexample
    # names one more changed sink, which leaves the check for the next round.
    sources = sorted(released.sources() | changed.sources())
    for round_number in range(20):
        remaining = sorted(set(differing) - rewired)
        if not remaining:
            break
        released.write_blif(f"{args.work}/released.blif", library, remaining, sources)
        changed.write_blif(f"{args.work}/changed.blif", library, remaining, sources)
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 3600 -C 1000000 {args.work}/released.blif {args.work}/changed.blif"],
                                capture_output=True, text=True, timeout=7200)
        text = result.stdout + result.stderr
        with open(f"{args.work}/cec_{round_number}.log", "w") as file:
            file.write(text)
        if "Networks are equivalent" in text:
            print(f"eco_cones: round {round_number}, {len(remaining)} sinks proved unchanged")
            break
        match = re.search(r"^Output sink:(\S+):(\S+): Value in Network1", text, re.MULTILINE)
        inputs = re.search(r"^INPUT: (.*)$", text, re.MULTILINE)
        if "NOT EQUIVALENT" not in text or not match or not inputs:
            sys.exit(f"eco_cones: equivalence check undecided, see {args.work}/cec_{round_number}.log")
        if (match.group(1), match.group(2)) not in remaining:
            sys.exit(f"eco_cones: counterexample names no sink, see {args.work}/cec_{round_number}.log")
        pattern = {k: int(v[-1], 16) for k, v in re.findall(r"(\S+) = (1'h[01])", inputs.group(1))}
        before = len(rewired)
        rewired.add((match.group(1), match.group(2)))
        compare(1000 + round_number, pattern)
        print(f"eco_cones: round {round_number}, {len(rewired) - before} changed sinks near the counterexample")
    else:
        sys.exit("eco_cones: more rounds than expected")
    rewired = sorted(rewired)
    for name, pin in rewired:
        if name == "port":
            sys.exit(f"eco_cones: output port {pin} changes, which this stage does not handle")
        if pin.split("[")[0] in TREE_PINS:
            sys.exit(f"eco_cones: {name}/{pin} changes clock or reset, which this stage does not handle")

    # CONES
    # Data pins of added registers and the rewired pins take a copy of their new cone. Clock and
    # reset pins of added registers join the released trees instead.
    roots = [(n, p, b) for n in added for p, b in changed.inputs(n) if p.split("[")[0] not in TREE_PINS]
    roots += [(n, p, b) for n, p in rewired for q, b in changed.inputs(n) if q == p]
    cone = []
    cone_set = set()
    seen = set()
    stack = [b for _, _, b in roots]
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        source = changed.driver.get(bit)
        if source is None:
            sys.exit(f"eco_cones: bit {bit} in a cone has no driver")
        name, _ = source
        if name == "port" or changed.is_leaf_cell(name):
            continue
        if name not in cone_set:
            cone.append(name)
            cone_set.add(name)
        stack.extend(b for _, b in changed.inputs(name))

    # EDITS
    # One line per edit, read by the layout stage:
    #   cell NAME MASTER                  a new cell
    #   pin CELL PIN NET                  a pin of a new cell on a new net
    #   leaf CELL PIN SOURCE SOURCE_PIN   a pin on the net of a released register's or macro's output
    #   port CELL PIN PORT                a pin on the net behind an input port
    #   tie CELL PIN VALUE                a pin on a new tie cell
    #   tree CELL PIN REFERENCE REF_PIN   a clock or reset pin on the nearest leaf of the tree that
    #                                     drives REF_PIN of a released reference register
    #   rewire CELL PIN NET               a released register's pin moved to a new net
    net_names = {}

    def net_of(bit):
        if bit not in net_names:
            net_names[bit] = f"{args.prefix}_net_{len(net_names)}"
        return net_names[bit]

    cell_names = {name: f"{args.prefix}_{index}" for index, name in enumerate(sorted(cone))}
    lines = []
    for name in added:
        lines.append(f"cell {name} {changed.cells[name]['type']}")
    for name in sorted(cone):
        lines.append(f"cell {cell_names[name]} {changed.cells[name]['type']}")

    def connect(cell, pin, bit, tree):
        if isinstance(bit, str):
            if bit not in "01":
                sys.exit(f"eco_cones: {cell}/{pin} is tied to {bit}")
            lines.append(f"tie {cell} {pin} {bit}")
            return
        source, source_pin = changed.driver[bit]
        if tree:
            references = [n for n, p in changed.loads.get(bit, [])
                          if p == pin and n not in added and n in old_leaves]
            if not references:
                sys.exit(f"eco_cones: no released register shares the {pin} net of {cell}")
            lines.append(f"tree {cell} {pin} {' '.join(sorted(references))}")
        elif source == "port":
            lines.append(f"port {cell} {pin} {source_pin}")
        elif changed.is_leaf_cell(source) and changed.cells[source]["type"] == TIE:
            lines.append(f"tie {cell} {pin} {'1' if source_pin == 'HI' else '0'}")
        elif changed.is_leaf_cell(source) and source not in added:
            lines.append(f"leaf {cell} {pin} {source} {source_pin}")
        else:
            lines.append(f"pin {cell} {pin} {net_of(bit)}")

    for name in added:
        for pin, bit in changed.inputs(name):
            connect(name, pin, bit, pin.split("[")[0] in TREE_PINS)
        for pin, bits in changed.cells[name]["connections"].items():
            if changed.cells[name]["port_directions"][pin] == "output":
                for bit in bits:
                    if changed.loads.get(bit):
                        lines.append(f"pin {name} {pin} {net_of(bit)}")
    for name in sorted(cone):
        for pin, bit in changed.inputs(name):
            connect(cell_names[name], pin, bit, False)
        for pin, bits in changed.cells[name]["connections"].items():
            if changed.cells[name]["port_directions"][pin] == "output":
                lines.append(f"pin {cell_names[name]} {pin} {net_of(bits[0])}")
    for name, pin in rewired:
        bit = dict(changed.inputs(name))[pin]
        source = changed.driver.get(bit)
        if source and (source[0] == "port" or changed.is_leaf_cell(source[0])) and source[0] not in added:
            sys.exit(f"eco_cones: {name}/{pin} moves straight to a released output, not handled")
        lines.append(f"rewire {name} {pin} {net_of(bit)}")

    with open(args.edits, "w") as file:
        file.write("\n".join(lines) + "\n")

    with open(args.report, "w") as file:
        file.write(f"registers added: {len(added)}\n")
        for name in added:
            file.write(f"  {name}\n")
        file.write(f"register pins rewired: {len(rewired)}\n")
        for name, pin in rewired:
            file.write(f"  {name}/{pin}\n")
        file.write(f"cone cells copied: {len(cone)}\n")
        file.write(f"new nets: {len(net_names)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
