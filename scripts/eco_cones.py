#!/usr/bin/env python3
"""Fan-in cones of the registers that an ECO changes, from two synthesized netlists."""

import argparse
import random
import re
import sys
from collections import defaultdict

# Flops, latches and clock gates; the delay cells (dlygate, dlymetal) are logic
SEQUENTIAL = re.compile(r"__(s?df\w+|dl[xr]\w+|e?sedf\w+|edf\w+|s?dlclkp\w*)_\d+$")
TIE = re.compile(r"__conb_\d+$")


# Netlist reading
def read_lef_pins(paths):
    """Direction of every signal pin, by master."""
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        skip = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    skip = False
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    skip = True
                    pins[macro].pop(pin, None)
                elif words[0] == "DIRECTION" and pin and not skip:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def read_functions(path):
    """Boolean function of every output pin, by master, from Liberty."""
    functions = defaultdict(dict)
    cell = pin = None
    with open(path) as lib:
        for line in lib:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions


TOKEN = re.compile(r"\\\S+\s|[\w$.\[\]:']+|[(){},;.]")


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.directions = directions
        self._read(path)

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                self._port(head, statement)
            elif head == "wire":
                continue
            else:
                self._instance(statement)

    def _port(self, kind, statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        names = [name.strip() for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
            else:
                self.ports[name] = kind

    @staticmethod
    def _name(token):
        token = token.strip()
        return token[1:] if token.startswith("\\") else token

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cones: unparsed statement: {statement[:120]}")
        master, name, body = match.group(1), self._name(match.group(2)), match.group(3)
        pins = {}
        for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
            expr = expr.strip()
            if expr.startswith("{"):
                parts = [self._name(part) for part in re.findall(r"\\\S+\s|[^\s,{}]+", expr[1:-1])]
                for bit, net in enumerate(reversed(parts)):
                    pins[f"{pin}[{bit}]"] = net
            elif expr:
                pins[pin] = self._name(expr)
        self.cells[name] = (master, pins)
        directions = self.directions.get(master)
        if directions is None:
            raise SystemExit(f"eco_cones: no LEF for {master} ({name})")
        for pin, net in pins.items():
            direction = directions.get(pin, directions.get(pin.split("[")[0]))
            if direction is None:
                raise SystemExit(f"eco_cones: {master} has no pin {pin}")
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def kind(self, cell):
        master = self.cells[cell][0]
        if not master.startswith("sky130_fd_sc_hd__"):
            return "macro"
        if SEQUENTIAL.search(master):
            return "register"
        if TIE.search(master):
            return "tie"
        return "logic"

    def registers(self):
        return {name for name in self.cells if self.kind(name) == "register"}

    def boundary(self, net):
        """Key of a net at a cone's edge, or None inside a cone."""
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        if net in self.driver:
            cell, pin = self.driver[net]
            kind = self.kind(cell)
            if kind == "logic":
                return None
            return (kind, cell, pin)
        if self.ports.get(net) == "input":
            return ("port", net)
        raise SystemExit(f"eco_cones: net {net} has no driver")

    def cone(self, net):
        """Logic cells and edge nets behind a net."""
        cells = set()
        edges = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.boundary(net)
            if key is not None:
                edges.add(net)
                continue
            cell = self.driver[net][0]
            if cell in cells:
                continue
            cells.add(cell)
            master, pins = self.cells[cell]
            directions = self.directions[master]
            for pin, input_net in pins.items():
                if directions.get(pin) != "OUTPUT":
                    stack.append(input_net)
        return cells, edges

    def data_net(self, register):
        return self.cells[register][1]["D"]


# Register names
def expand(patterns):
    names = []
    for pattern in patterns:
        match = re.match(r"(.*)\[(\d+):(\d+)\]$", pattern)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            names += [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]
        else:
            names.append(pattern)
    return names


def register_cell(netlist, name):
    cells = [cell for cell in netlist.registers() if cell.split("$")[0] == name]
    return cells[0] if len(cells) == 1 else None


# Functional comparison by random simulation
class Simulator:
    def __init__(self, netlist, functions, values):
        self.netlist = netlist
        self.functions = functions
        self.values = values
        self.cache = {}

    def value(self, net):
        if net in self.cache:
            return self.cache[net]
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.cache:
                stack.pop()
                continue
            key = self.netlist.boundary(net)
            if key is not None:
                self.cache[net] = self.values(key)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[cell]
            missing = [pins[name] for name in self.inputs(master, pin) if pins[name] not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            self.cache[net] = self.evaluate(master, pin, {name: self.cache[pins[name]] for name in self.inputs(master, pin)})
            stack.pop()
        return self.cache[net]

    def inputs(self, master, pin):
        function = self.functions[master].get(pin)
        if function is None:
            raise SystemExit(f"eco_cones: no function for {master} {pin}")
        return sorted(set(re.findall(r"[A-Za-z_]\w*", function)))

    MASK = (1 << 64) - 1

    def evaluate(self, master, pin, inputs):
        function = self.functions[master][pin]
        expr = function.replace("!", "~").replace("+", "|").replace("*", "&")
        expr = re.sub(r"\)\s*\(", ")&(", expr)
        return eval(expr, {}, inputs) & self.MASK


def structure(netlist, net, memo, table):
    """Number of a net's cone shape, equal between netlists for equal shapes."""
    stack = [net]
    while stack:
        net = stack[-1]
        if net in memo:
            stack.pop()
            continue
        key = netlist.boundary(net)
        if key is not None:
            if key[0] == "tie":
                key = ("const", "1" if key[2] == "HI" else "0")
            memo[net] = table.setdefault(boundary_name(key), len(table))
            stack.pop()
            continue
        cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        inputs = sorted((name, input_net) for name, input_net in pins.items()
                        if netlist.directions[master].get(name) != "OUTPUT")
        missing = [input_net for _, input_net in inputs if input_net not in memo]
        if missing:
            stack.extend(missing)
            continue
        shape = (master, pin, tuple((name, memo[input_net]) for name, input_net in inputs))
        memo[net] = table.setdefault(shape, len(table))
        stack.pop()
    return memo[net]


def boundary_name(key):
    """Edge key without cell numbering, comparable between netlists."""
    if key[0] in ("register", "macro"):
        return (key[0], key[1], key[2])
    return key


def compare(old, new, functions, changed, rounds):
    """Registers, outputs and macro inputs whose function differs."""
    seeds = {}

    def values(key):
        name = boundary_name(key)
        if name[0] == "const":
            return Simulator.MASK if name[1] == "1" else 0
        if name[0] == "tie":
            return Simulator.MASK if name[2] == "HI" else 0
        if name not in seeds:
            seeds[name] = random.getrandbits(64)
        return seeds[name]

    ends = []
    for register in sorted(old.registers() & new.registers()):
        for pin in new.cells[register][1]:
            direction = new.directions[new.cells[register][0]].get(pin)
            if direction != "OUTPUT" and pin in old.cells[register][1] and not pin.startswith("CLK"):
                ends.append((f"{register}/{pin}", old.cells[register][1][pin], new.cells[register][1][pin]))
    for port, kind in new.ports.items():
        if kind == "output" and port in old.ports:
            ends.append((port, port, port))
    for cell in sorted(new.cells):
        if new.kind(cell) == "macro" and cell in old.cells:
            for pin, net in new.cells[cell][1].items():
                if new.directions[new.cells[cell][0]].get(pin.split("[")[0]) == "INPUT" and not pin.startswith("clk"):
                    ends.append((f"{cell}/{pin}", old.cells[cell][1][pin], net))

    # Equal shapes are equal functions; the rest are simulated
    total = len(ends)
    table = {}
    old_memo = {}
    new_memo = {}
    ends = [end for end in ends
            if structure(old, end[1], old_memo, table) != structure(new, end[2], new_memo, table)
            or f"{end[0]}" in {f"{cell}/D" for cell in changed}]
    differ = []
    for _ in range(rounds):
        seeds.clear()
        old_sim = Simulator(old, functions, values)
        new_sim = Simulator(new, functions, values)
        for name, old_net, new_net in ends:
            if name in differ:
                continue
            if old_sim.value(old_net) != new_sim.value(new_net):
                differ.append(name)
    expected = {f"{cell}/D" for cell in changed}
    return sorted(set(differ)), expected, total, ends


# Estimate and patch
def sweep(netlist, registers):
    """Logic cells that lose every load once the registers' data pins are cut."""
    cut = {(register, "D") for register in registers}
    removed = set()
    work = [netlist.data_net(register) for register in registers]
    while work:
        net = work.pop()
        if net not in netlist.driver or netlist.ports.get(net) == "output":
            continue
        cell, _ = netlist.driver[net]
        if netlist.kind(cell) not in ("logic", "tie") or cell in removed:
            continue
        master, pins = netlist.cells[cell]
        outputs = [pins[pin] for pin in pins if netlist.directions[master].get(pin) == "OUTPUT"]
        if any(load not in cut and load[0] not in removed for output in outputs for load in netlist.loads[output]):
            continue
        if any(netlist.ports.get(output) == "output" for output in outputs):
            continue
        removed.add(cell)
        for pin, input_net in pins.items():
            if netlist.directions[master].get(pin) != "OUTPUT":
                work.append(input_net)
    return removed


def tcl_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def tcl_word(text):
    return "{" + text + "}"


def write_patch(netlist, changed, added, path):
    """Cells and connections of the cones, as Tcl lists for the layout stage."""
    cells = set()
    edges = set()
    for register in changed:
        cone_cells, cone_edges = netlist.cone(netlist.data_net(register))
        cells |= cone_cells
        edges |= cone_edges
    names = {}
    for number, cell in enumerate(sorted(cells)):
        names[cell] = f"cell_{number}"
    owners = defaultdict(list)
    for register in sorted(changed):
        for cell in netlist.cone(netlist.data_net(register))[0]:
            owners[cell].append(register.split("$")[0])
    nets = {}

    def reference(net):
        key = netlist.boundary(net)
        if key is None:
            if net not in nets:
                nets[net] = f"net_{len(nets)}"
            return f"new {nets[net]}"
        if key[0] == "port":
            return f"port {tcl_word(key[1])}"
        if key[0] == "const":
            return f"const {key[1]}"
        if key[0] == "tie":
            return f"const {1 if key[2] == 'HI' else 0}"
        return f"{key[0]} {tcl_word(tcl_name(key[1]))} {key[2]}"

    with open(path, "w") as out:
        out.write("# generated by scripts/eco_cones.py from the patched netlist\n")
        for register in sorted(added):
            master, pins = netlist.cells[register]
            out.write(f"eco_register {tcl_word(tcl_name(register))} {master}\n")
        for cell in sorted(cells, key=lambda name: names[name]):
            master, pins = netlist.cells[cell]
            links = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
            owner = owners[cell][0] + (f" and {len(owners[cell]) - 1} more" if len(owners[cell]) > 1 else "")
            out.write(f"eco_cell {names[cell]} {master} {{{links}}} {tcl_word(owner)}\n")
        for register in sorted(changed):
            master, pins = netlist.cells[register]
            # The asynchronous reset joins the reset net of the register's
            # neighbours in the layout, which must be the same net here.
            links = [f"D {{{reference(pins['D'])}}}"]
            for pin in ("RESET_B", "SET_B"):
                if pin in pins:
                    shared = [load for load in netlist.loads[pins[pin]]
                              if load[0] != register and load[0].startswith(register.split(".")[0] + ".")]
                    if not shared:
                        raise SystemExit(f"eco_cones: {register} {pin} shares no net with its module")
                    peers = " ".join(tcl_word(tcl_name(load[0])) for load in sorted(shared))
                    links.append(f"{pin} {{neighbour {pin} {{{peers}}}}}")
            links = " ".join(links)
            out.write(f"eco_data {tcl_word(tcl_name(register))} {{{links}}}\n")
    return cells, edges, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the frozen release")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="changed registers, NAME or NAME[HIGH:LOW]")
    parser.add_argument("--estimate", help="write the estimate to this file")
    parser.add_argument("--patch", help="write the cones for the layout stage to this file")
    parser.add_argument("--rounds", type=int, default=4, help="64 random vectors a round")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    directions = read_lef_pins(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    functions = read_functions(args.liberty)

    changed = []
    missing = []
    for name in expand(args.registers):
        cell = register_cell(new, name)
        if cell is None:
            missing.append(name)
        else:
            changed.append(cell)
    if missing:
        sys.exit(f"eco_cones: FAIL registers not in the patched netlist: {' '.join(missing)}")
    added = [cell for cell in changed if cell not in old.cells]
    kept = [cell for cell in changed if cell in old.cells]
    vanished = sorted(old.registers() - new.registers())
    appeared = sorted(new.registers() - old.registers())

    # Every register, output and macro input outside the list must keep its function
    differ, expected, ends, shaped = compare(old, new, functions, kept, args.rounds)
    unexpected = [name for name in differ if name not in expected]
    unchanged = sorted(expected - set(differ))
    lines = [f"registers: {len(changed)} changed ({len(added)} new, {len(kept)} existing)",
             f"compared: {ends} register inputs, outputs and macro inputs, {64 * args.rounds} random vectors",
             f"different cone shape: {len(shaped)}, compared by simulation",
             f"differ: {len(differ)} ({len(unexpected)} outside the list)"]
    lines += [f"  outside the list: {name}" for name in unexpected]
    lines += [f"  listed, no difference in the random vectors: {name}" for name in unchanged]
    lines += [f"  register only in the frozen netlist: {name}" for name in vanished]
    lines += [f"  new register not in the list: {name}" for name in appeared if name not in added]
    failed = bool(unexpected or vanished or [name for name in appeared if name not in added])

    if args.estimate or args.patch:
        cells = set()
        edges = set()
        for register in changed:
            cone_cells, cone_edges = new.cone(new.data_net(register))
            cells |= cone_cells
            edges |= cone_edges
        old_edges = set()
        swept = sweep(old, kept)
        for cell in swept:
            master, pins = old.cells[cell]
            for pin, net in pins.items():
                if old.directions[master].get(pin) != "OUTPUT":
                    old_edges.add(net)
        internal = {net for cell in cells for pin, net in new.cells[cell][1].items()
                    if new.directions[new.cells[cell][0]].get(pin) == "OUTPUT"}
        kinds = defaultdict(int)
        for edge in edges:
            kinds[new.boundary(edge)[0]] += 1
        lost = {net for net in old_edges if old.driver.get(net, (None,))[0] not in swept}
        lines += [f"cone cells to add: {len(cells)}",
                  f"registers to add: {len(added)}",
                  f"frozen cells to sweep (netlist view, before layout buffers): {len(swept)}",
                  f"cone edge nets: {len(edges)} ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})",
                  f"new nets inside the cones: {len(internal)}",
                  f"frozen nets losing loads to the sweep: {len(lost)}"]
    if args.patch:
        write_patch(new, changed, added, args.patch)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.estimate:
        with open(args.estimate, "w") as out:
            out.write(text)
    if failed:
        sys.exit("eco_cones: FAIL the patched netlist changes more than the listed registers")


if __name__ == "__main__":
    main()
