#!/usr/bin/env python3
"""Fan-in cones of named registers in a synthesised netlist, as a Tcl file for the ECO stage."""
import collections
import glob
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)")


def fail(message):
    print(f"eco_cone: FAIL, {message}")
    sys.exit(1)


def read_directions(lib_files):
    """Output pins of every cell in the Liberty files, and the function of each."""
    outputs = {}
    functions = {}
    for path in lib_files:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions[(cell, pin)] = match.group(1)
    return outputs, functions


def evaluate(function, values, mask):
    """Value of a Liberty function on bit-parallel input words."""
    expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"values[{m.group(0)!r}]", function)
    expression = expression.replace("!", "mask ^ ").replace("*", "&").replace("+", "|")
    return eval(expression, {"values": values, "mask": mask}) & mask


def read_netlist(path):
    """Ports and cells of a flat structural Verilog netlist written by Yosys."""
    text = open(path).read()
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path} has assign statements, which this reader does not follow")
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        width, name = match.group(1), match.group(2).strip()
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)
    cells = {}
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    pattern = re.compile(r"^\s*(\w+)\s+" + identifier + r"\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.group(1), match.group(2), match.group(3)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            pins[pin_match.group(1)] = pin_match.group(2).strip()
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path} has no cells")
    return inputs, cells


def matches(name, pattern):
    """Glob match in which only * and ? are wildcards, so that brackets stay literal."""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def db_name(name):
    """Instance name as OpenDB keeps it, with the brackets of an escaped name escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(net):
    """Net name without Verilog escaping."""
    return net.lstrip("\\").strip()


def tcl(text):
    return "{" + text + "}"


def base_name(name):
    """Register name without the cell type that synthesis appends."""
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)


def drivers(cells, outputs):
    """Driving cell and pin of every net."""
    driver = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            if master.startswith("fakeram") or not pins:
                continue
            fail(f"{name} is a {master}, which no Liberty file describes")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[plain(net)] = (name, pin)
    return driver


class Simulator:
    """Bit-parallel values of the nets of a netlist's cones, from random register and port values."""

    def __init__(self, cells, inputs, driver, outputs, functions, leaf_values, mask):
        self.cells, self.inputs, self.driver = cells, inputs, driver
        self.outputs, self.functions = outputs, functions
        self.leaf_values, self.mask = leaf_values, mask
        self.values = {}

    def leaf_key(self, net):
        if net in self.inputs:
            return "port " + net
        name, pin = self.driver[net]
        return f"register {base_name(name)} {pin}"

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.inputs or current not in self.driver \
                    or SEQUENTIAL.match(self.cells[self.driver[current][0]][0]):
                if current not in self.inputs and current not in self.driver:
                    fail(f"net {current} has no driver")
                self.values[current] = self.leaf_values(self.leaf_key(current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            missing = [plain(other) for other_pin, other in pins.items()
                       if other_pin not in self.outputs[master] and plain(other) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                fail(f"{master} has no function for {pin}")
            inputs = {other_pin: self.values[plain(other)] for other_pin, other in pins.items()
                      if other_pin not in self.outputs[master]}
            self.values[current] = evaluate(function, inputs, self.mask)
            stack.pop()
        return self.values[net]


def main():
    arguments = sys.argv[1:]
    start = None
    renamed = []
    while arguments and arguments[0].startswith("--"):
        option = arguments.pop(0)
        if option == "--start" and arguments:
            start = arguments.pop(0)
        elif option == "--renamed" and arguments:
            renamed.append(arguments.pop(0).split("=", 1))
        else:
            fail(f"unknown option {option}")
    if len(arguments) < 4:
        fail("usage: eco_cone.py [--start START_NETLIST] [--renamed NEW=OLD]... NETLIST LIB_DIR OUT_TCL PATTERN...")
    netlist, lib_dir, out_tcl, patterns = arguments[0], arguments[1], arguments[2], arguments[3:]
    lib_files = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_*.lib")) + sorted(glob.glob(f"{lib_dir}/fakeram*.lib"))
    if not lib_files:
        fail(f"no Liberty files in {lib_dir}")
    outputs, functions = read_directions(lib_files)
    print(f"eco_cone: read {len(outputs)} cells from {len(lib_files)} Liberty files")
    inputs, cells = read_netlist(netlist)
    print(f"eco_cone: read {len(cells)} cells and {len(inputs)} input bits from {netlist}")
    driver = drivers(cells, outputs)

    # Find the registers
    roots = []
    for name, (master, pins) in sorted(cells.items()):
        if SEQUENTIAL.match(master) and any(matches(name, p) for p in patterns):
            if "D" not in pins:
                fail(f"register {name} has no D pin")
            roots.append((name, plain(pins["D"])))
    for pattern in patterns:
        if not any(matches(name, pattern) for name, _ in roots):
            fail(f"no register matches {pattern}")
    print(f"eco_cone: {len(roots)} registers")

    # Find the nets of the start's cones that equal a net of the new cones
    # Both netlists are simulated on the same random values of their registers
    # and ports, matched by name. A new net whose 1024 values equal those of a
    # start net is taken from the start, so that the copy stops there. The
    # sign-off equivalence check proves the result.
    equal = {}
    if start:
        random.seed(1)
        width = 1024
        mask = (1 << width) - 1
        leaf_words = {}

        def leaf_values(key):
            if key not in leaf_words:
                leaf_words[key] = random.getrandbits(width)
            return leaf_words[key]

        def new_key(key):
            for new, old in renamed:
                if key.startswith(f"register {new}"):
                    return f"register {old}" + key[len(f"register {new}"):]
            return key

        start_inputs, start_cells = read_netlist(start)
        print(f"eco_cone: read {len(start_cells)} cells of the start from {start}")
        start_driver = drivers(start_cells, outputs)
        start_roots = [plain(pins["D"]) for name, (master, pins) in start_cells.items()
                       if SEQUENTIAL.match(master) and any(matches(name, p) for p in patterns)]
        if len(start_roots) != len(roots):
            fail(f"the start has {len(start_roots)} registers that match, the new netlist {len(roots)}")
        old_sim = Simulator(start_cells, start_inputs, start_driver, outputs, functions, leaf_values, mask)
        new_sim = Simulator(cells, inputs, driver, outputs, functions, lambda key: leaf_values(new_key(key)), mask)
        signatures = {}
        stack = list(start_roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in start_inputs or net not in start_driver:
                continue
            seen.add(net)
            name, pin = start_driver[net]
            master, pins = start_cells[name]
            if SEQUENTIAL.match(master):
                continue
            value = old_sim.value(net)
            if value not in (0, mask):
                signatures.setdefault(value, net)
            stack.extend(plain(other) for other_pin, other in pins.items() if other_pin not in outputs[master])
        for net in {net for _, net in roots}:
            new_sim.value(net)
        # A buffer's output is never taken from the start, so that a buffer tree of
        # the new netlist is copied whole and hangs from the start's net at its root
        for net, value in new_sim.values.items():
            if net not in driver or value not in signatures:
                continue
            master = cells[driver[net][0]][0]
            if SEQUENTIAL.match(master) or re.fullmatch(r"\(?\s*[A-Za-z_]\w*\s*\)?", functions.get((master, driver[net][1]), "")):
                continue
            equal[net] = signatures[value]
        print(f"eco_cone: {len(seen)} nets in the start's cones, {len(equal)} nets of the new cones equal one of them")

    # Walk each D input back to registers, ports and nets of the start
    cone = {}
    leaves = {}
    stack = [net for _, net in roots]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            leaves[net] = ("port", net, "")
            continue
        if net not in driver:
            fail(f"net {net} has no driver")
        if net in equal:
            leaves[net] = ("net", equal[net], "")
            continue
        name, pin = driver[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            leaves[net] = ("register", name, pin)
            continue
        cone[name] = (master, pins)
        for other_pin, other_net in pins.items():
            if other_pin not in outputs[master]:
                stack.append(plain(other_net))
    internal = sorted({plain(net) for master, pins in cone.values() for pin, net in pins.items()
                       if pin in outputs[master]})
    kinds = collections.Counter(kind for kind, _, _ in leaves.values())
    print(f"eco_cone: {len(cone)} cells, {len(internal)} nets, {len(leaves)} leaf nets "
          f"({kinds['register']} from registers, {kinds['port']} from ports, {kinds['net']} from the start's cones)")

    # Write the Tcl lists
    with open(out_tcl, "w") as handle:
        handle.write(f"# Generated by flow/eco_cone.py from {netlist}\n")
        handle.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = cone[name]
            connections = " ".join(f"{pin} {tcl(plain(net))}" for pin, net in sorted(pins.items()))
            handle.write(f"  {{{tcl(name)} {master} {{{connections}}} {{{' '.join(sorted(outputs[master]))}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_leaves {\n")
        for net in sorted(leaves):
            kind, name, pin = leaves[net]
            handle.write(f"  {{{tcl(net)} {kind} {tcl(name if kind == 'port' else db_name(name))} {tcl(pin)}}}\n")
        handle.write("}\n")
        handle.write("set eco_roots {\n")
        for name, net in roots:
            handle.write(f"  {{{tcl(db_name(name))} {tcl(net)}}}\n")
        handle.write("}\n")
    print(f"eco_cone: wrote {out_tcl}")


if __name__ == "__main__":
    main()
