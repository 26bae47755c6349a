#!/usr/bin/env python3
# ==============================================================================
#  netlist_patch.py                functional patch from a resynthesized netlist
# ==============================================================================
"""Netlist edits that give the routed netlist the function of a
resynthesized one, found by simulating both on the same random values."""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

VECTORS = 8192
MASK = (1 << VECTORS) - 1


# ------------------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # name -> direction
        self.functions = {}     # output pin -> expression
        self.state = None       # (state variable, its complement, next state)
        self.clock_pins = set()
        self.gate = False       # integrated clock gate
        self.buffer = False


def read_liberty(paths):
    cells = {}
    cell = None
    pin = None
    ff_block = False
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                group = re.match(r"(cell|pin|bus|ff|latch)\s*\(", text)
                kind = group.group(1) if group else None
                if kind == "cell":
                    name = text[text.index("(") + 1:text.index(")")].strip().strip('"')
                    cell = cells.setdefault(name, Cell(name))
                    pin = None
                    ff_block = False
                elif cell is None:
                    continue
                elif kind in ("pin", "bus"):
                    pin = text[text.index("(") + 1:text.index(")")].strip().strip('"')
                    ff_block = False
                elif text.startswith("direction :") and pin is not None:
                    cell.pins[pin] = text.split(":", 1)[1].strip(" ;")
                elif text.startswith("function :") and pin is not None:
                    cell.functions[pin] = text.split(":", 1)[1].strip(' ;"')
                elif text.startswith("clock : true") and pin is not None:
                    cell.clock_pins.add(pin)
                elif text.startswith("clock_gate_clock_pin : true") and pin is not None:
                    cell.clock_pins.add(pin)
                elif text.startswith("clock_gating_integrated_cell"):
                    cell.gate = True
                elif kind in ("ff", "latch"):
                    names = [n.strip() for n in text[text.index("(") + 1:text.index(")")].split(",")]
                    cell.state = [names[0], names[1], None]
                    ff_block = True
                    pin = None
                elif text.startswith("next_state :") and ff_block:
                    cell.state[2] = text.split(":", 1)[1].strip(' ;"')
                elif text.startswith("data_in :") and ff_block:
                    cell.state[2] = text.split(":", 1)[1].strip(' ;"')
    for cell in cells.values():
        outputs = [p for p, d in cell.pins.items() if d == "output"]
        inputs = [p for p, d in cell.pins.items() if d == "input"]
        if len(outputs) == 1 and len(inputs) == 1 and cell.functions.get(outputs[0]) == inputs[0]:
            cell.buffer = True
    return cells


def compile_function(expression):
    """A Liberty function as Python over ints, with ! ' * + ^ and parentheses."""
    text = expression.replace("'", "")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!*+^&|]|\s+", text)
    out = []
    for token in tokens:
        if token.isspace():
            continue
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in "()":
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("-1")
        else:
            out.append("v[%r]" % token)
    if not out:
        raise SystemExit("netlist_patch: can't read the Liberty function %r" % expression)
    return eval("lambda v: (" + " ".join(out) + ")")


def register_name(name):
    """A register's name without the suffix that synthesis gives its kind."""
    return name.split("$")[0]


def is_sequential(cell):
    return cell.state is not None or cell.gate or cell.name.startswith("fake")


# ------------------------------------------------------------------------------
#  Verilog netlists
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.inputs = []        # port bits
        self.outputs = []
        self.insts = {}         # name -> (cell, {pin bit: net})
        self.order = []


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    widths = {}
    for statement in split_statements(text):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement.startswith("endmodule"):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            kind, msb, lsb, names = match.group(1), match.group(3), match.group(4), match.group(5)
            for name in split_names(names):
                name = clean(name)
                port_bits = bits(name, int(msb) if msb else None, int(lsb) if lsb else None)
                widths[name] = port_bits
                if kind == "input":
                    netlist.inputs.extend(port_bits)
                elif kind == "output":
                    netlist.outputs.extend(port_bits)
            continue
        if head == "assign":
            raise SystemExit("netlist_patch: assign statements are not handled: " + statement[:80])
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("netlist_patch: can't read statement: " + statement[:120])
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            nets = parse_expression(expression, widths)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - index)] = net
        netlist.insts[name] = (cell, pins)
        netlist.order.append(name)
    return netlist


def split_statements(text):
    """Splits at semicolons outside escaped names."""
    statements = []
    current = []
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            end = index
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    statements.append("".join(current))
    return statements


def split_names(text):
    return [n for n in re.split(r",", text) if n.strip()]


def parse_expression(expression, widths):
    expression = expression.strip()
    if not expression:
        return [None]
    if expression.startswith("{"):
        parts = []
        for part in re.split(r",", expression.strip("{} \n")):
            parts.extend(parse_expression(part, widths))
        return parts
    match = re.match(r"(\d+)'b([01]+)$", expression)
    if match:
        return ["1'b" + b for b in match.group(2)]
    name = clean(expression)
    if name in widths and len(widths[name]) > 1 and not name.endswith("]"):
        return widths[name]
    return [name]


# ------------------------------------------------------------------------------
#  Simulation
# ------------------------------------------------------------------------------

class Model:
    """Drivers, loads and random-vector values of one netlist."""

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.driver = {}
        self.loads = defaultdict(list)
        # physical cells (taps, decaps) have no Liberty view and no signal pin
        netlist.order = [n for n in netlist.order
                         if netlist.insts[n][0] in cells or any(netlist.insts[n][1].values())]
        for name in netlist.order:
            cell_name, pins = netlist.insts[name]
            cell = cells.get(cell_name)
            if cell is None:
                raise SystemExit("netlist_patch: no Liberty cell %s (instance %s)" % (cell_name, name))
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = cell.pins.get(pin.split("[")[0], "input")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def endpoints(self):
        """Data inputs of registers, clock gates and macros, and output ports."""
        points = {}
        for name in self.netlist.order:
            cell_name, pins = self.netlist.insts[name]
            cell = self.cells[cell_name]
            if not is_sequential(cell):
                continue
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if cell.pins.get(base, "input") == "output" or base in cell.clock_pins:
                    continue
                if base in ("SE", "SI") and cell.state is not None:
                    continue
                points[(register_name(name), pin)] = net
        for port in self.netlist.outputs:
            points[("port", port)] = port
        return points

    def simulate(self, seed_values):
        values = {}
        for port in self.netlist.inputs:
            values[port] = self.held.get(port, seed_values("port", port))
        values["1'b0"] = 0
        values["1'b1"] = MASK
        pending = []
        for name in self.netlist.order:
            cell_name, pins = self.netlist.insts[name]
            cell = self.cells[cell_name]
            if is_sequential(cell):
                self.sequential_outputs(name, cell, pins, values, seed_values)
            else:
                pending.append(name)
        # combinational cells in dependency order
        waiting = defaultdict(list)
        missing = {}
        ready = []
        for name in pending:
            cell_name, pins = self.netlist.insts[name]
            cell = self.cells[cell_name]
            need = [net for pin, net in pins.items()
                    if cell.pins.get(pin, "input") == "input" and net is not None and net not in values]
            need = set(need)
            if need:
                missing[name] = len(need)
                for net in need:
                    waiting[net].append(name)
            else:
                ready.append(name)
        done = 0
        self.topo = []
        while ready:
            name = ready.pop()
            self.topo.append(name)
            done += 1
            for net in self.evaluate(name, values):
                for other in waiting.pop(net, []):
                    missing[other] -= 1
                    if missing[other] == 0:
                        ready.append(other)
        if done != len(pending):
            stuck = [n for n in pending if missing.get(n, 0) > 0][:5]
            raise SystemExit("netlist_patch: %d cells never evaluated (undriven net or loop), e.g. %s"
                             % (len(pending) - done, stuck))
        return values

    def sequential_outputs(self, name, cell, pins, values, seed_values):
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if cell.pins.get(base) != "output" or net is None:
                continue
            if cell.state is not None and cell.state[2] and pin in cell.functions:
                # the output as a function of the value that D held at the edge
                state, complement, next_state = cell.state
                data = seed_values("state", register_name(name))
                inputs = {p: 0 for p in cell.pins}
                inputs["D"] = data
                stored = function_of(cell.name, "next_state", next_state)(inputs) & MASK
                variables = {state: stored, complement: stored ^ MASK}
                values[net] = function_of(cell.name, pin, cell.functions[pin])(variables) & MASK
            else:
                values[net] = seed_values("out", register_name(name) + "/" + pin)

    def evaluate(self, name, values):
        cell_name, pins = self.netlist.insts[name]
        cell = self.cells[cell_name]
        inputs = {}
        for pin, net in pins.items():
            if cell.pins.get(pin, "input") == "input":
                inputs[pin] = values.get(net, 0) if net is not None else 0
        written = []
        for pin, net in pins.items():
            if net is None or cell.pins.get(pin) != "output":
                continue
            function = cell.functions.get(pin)
            if function is None:
                values[net] = 0
            else:
                values[net] = function_of(cell_name, pin, function)(inputs) & MASK
            written.append(net)
        return written


_compiled = {}


def function_of(cell_name, pin, function):
    key = (cell_name, pin)
    if key not in _compiled:
        _compiled[key] = compile_function(function)
    return _compiled[key]


def seeded(seed):
    """Random source values. Uniform bits seldom make a wide compare equal, so
    in a third of the vectors every bit of a bus leans to 0 and in another
    third to 1 (probability 1/64 against), chosen bus by bus."""
    cache = {}
    leanings = {}

    def leaning(bus):
        if bus not in leanings:
            draw = random.Random("%d:bus:%s" % (seed, bus))
            first = draw.getrandbits(VECTORS)
            second = draw.getrandbits(VECTORS)
            low = first & ~second & MASK
            high = ~first & second & MASK
            leanings[bus] = (low, high, (low | high) ^ MASK)
        return leanings[bus]

    def value(kind, name):
        key = (kind, name)
        if key not in cache:
            draw = random.Random("%d:%s:%s" % (seed, kind, name))
            uniform = draw.getrandbits(VECTORS)
            rare = MASK
            for _ in range(6):
                rare &= draw.getrandbits(VECTORS)
            low, high, even = leaning(re.sub(r"\[\d+\][^\[]*$", "", name))
            cache[key] = (low & rare) | (high & ~rare & MASK) | (even & uniform)
        return cache[key]
    return value


# ------------------------------------------------------------------------------
#  Patch
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that layout adds or rewires")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--tap-loads", type=int, default=4,
                        help="new pins on one routed net from which they get a buffer")
    parser.add_argument("--tcl", required=True, help="edits for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--swap-one", action="store_true",
                        help="connect one moved pin to another patched net, which the check must find")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, level = item.split("=")
        held[port] = MASK if level == "1" else 0

    routed = read_verilog(args.routed)
    new = read_verilog(args.new)
    old_model = Model(routed, cells, held)
    new_model = Model(new, cells, held)
    values = seeded(args.seed)
    old_values = old_model.simulate(values)
    new_values = new_model.simulate(values)

    # registers, clock gates and macros must be the same instances
    old_sequential = {register_name(n) for n in routed.order if is_sequential(cells[routed.insts[n][0]])}
    new_sequential = {register_name(n) for n in new.order if is_sequential(cells[new.insts[n][0]])}
    routed_names = {register_name(n): n for n in routed.order}
    added = sorted(new_sequential - old_sequential)
    if added:
        raise SystemExit("netlist_patch: the new netlist has %d registers or gates that the routed one lacks, "
                         "e.g. %s; a new register needs scan and clock tree work that this patch does not do"
                         % (len(added), added[:5]))

    old_points = old_model.endpoints()
    new_points = new_model.endpoints()
    changed = []
    for key, net in sorted(new_points.items()):
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], p) for p in args.inserted):
            continue
        if key not in old_points:
            raise SystemExit("netlist_patch: the routed netlist has no data input %s/%s" % key)
        if new_values.get(net, 0) != old_values.get(old_points[key], 0):
            changed.append(key)

    # routed nets by function, buffers and port nets last
    depth = {}

    def buffer_depth(net, seen=()):
        if net in depth:
            return depth[net]
        source = old_model.driver.get(net)
        result = 0
        if source is not None:
            cell = cells[routed.insts[source[0]][0]]
            if cell.buffer and net not in seen:
                pins = routed.insts[source[0]][1]
                inputs = [n for p, n in pins.items() if cell.pins.get(p) == "input"]
                result = 1 + buffer_depth(inputs[0], seen + (net,))
        depth[net] = result
        return result

    ports = set(routed.inputs) | set(routed.outputs)
    by_value = {}
    for net, value in old_values.items():
        if net.startswith("1'b"):
            continue
        rank = (net in ports, buffer_depth(net), net)
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    # copy the cones
    mapped = {}
    new_cells = []
    new_nets = []
    counter = [0, 0]

    def map_net(net):
        if net in mapped:
            return mapped[net]
        if net is None:
            return None
        if net.startswith("1'b"):
            raise SystemExit("netlist_patch: a constant input in the copied cone needs a tie cell: " + net)
        value = new_values[net]
        if value in by_value:
            mapped[net] = by_value[value][1]
            return mapped[net]
        source = new_model.driver.get(net)

        # the complement of a routed net costs one inverter
        if value ^ MASK in by_value and source is not None:
            counter[1] += 1
            new_net = "%snet%d" % (args.prefix, counter[1])
            new_nets.append(new_net)
            mapped[net] = new_net
            counter[0] += 1
            new_cells.append(("%scell%d" % (args.prefix, counter[0]), args.inverter,
                              {"A": by_value[value ^ MASK][1], "Y": new_net}))
            return new_net
        if source is None:
            raise SystemExit("netlist_patch: net %s of the new netlist has no driver and no routed equal" % net)
        name, _ = source
        cell_name, pins = new.insts[name]
        cell = cells[cell_name]
        if is_sequential(cell):
            raise SystemExit("netlist_patch: output %s of %s has no routed equal" % (net, name))
        counter[1] += 1
        new_net = "%snet%d" % (args.prefix, counter[1])
        new_nets.append(new_net)
        mapped[net] = new_net
        counter[0] += 1
        instance = "%scell%d" % (args.prefix, counter[0])
        connections = {}
        for pin, pin_net in pins.items():
            if cell.pins.get(pin) == "output":
                connections[pin] = mapped[net] if pin_net == net else None
            else:
                connections[pin] = map_net(pin_net)
        new_cells.append((instance, cell_name, connections))
        return mapped[net]

    # Rectification: a routed net whose loads, moved onto a net of the new
    # netlist, put the changed inputs right and leave the others as they are.
    # It saves copying every cone in full where synthesis merged the change
    # into logic that the routed netlist already has.
    difference = 0
    for key in changed:
        difference |= new_values[new_points[key]] ^ old_values[old_points[key]]
    limit = 4 * difference.bit_count()

    def near_nets(model, netlist, starts, depth, keep):
        found = set()
        frontier = list(starts)
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in found or net is None:
                    continue
                found.add(net)
                source = model.driver.get(net)
                if source is None:
                    continue
                cell_name, pins = netlist.insts[source[0]]
                cell = cells[cell_name]
                if is_sequential(cell):
                    continue
                following.extend(n for p, n in pins.items() if cell.pins.get(p) == "input")
            frontier = following
        return {n for n in found if keep(n)}

    def unmatched(net):
        value = new_values.get(net)
        return value is not None and value not in by_value and value ^ MASK not in by_value

    def cone_cost(net, seen):
        if net in seen or net is None or not unmatched(net):
            return 0
        seen.add(net)
        source = new_model.driver.get(net)
        if source is None:
            return 0
        cell_name, pins = new.insts[source[0]]
        if is_sequential(cells[cell_name]):
            return 0
        return 1 + sum(cone_cost(n, seen) for p, n in pins.items() if cells[cell_name].pins.get(p) == "input")

    old_order = {name: index for index, name in enumerate(old_model.topo)}
    old_point_keys = defaultdict(list)
    for key, net in old_points.items():
        old_point_keys[net].append(key)

    def substitute(old_net, value):
        """Endpoints put right and endpoints broken with old_net taking value."""
        values = {old_net: value}
        cone = set()
        stack = [old_net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, _ in old_model.loads.get(net, []):
                if name in old_order and name not in cone:
                    cone.add(name)
                    cell_name, pins = routed.insts[name]
                    stack.extend(n for p, n in pins.items() if cells[cell_name].pins.get(p) == "output")
        for name in sorted(cone, key=old_order.get):
            cell_name, pins = routed.insts[name]
            cell = cells[cell_name]
            inputs = {p: values.get(n, old_values.get(n, 0)) for p, n in pins.items()
                      if cell.pins.get(p, "input") == "input" and n is not None}
            for pin, net in pins.items():
                if net is not None and cell.pins.get(pin) == "output" and pin in cell.functions:
                    values[net] = function_of(cell_name, pin, cell.functions[pin])(inputs) & MASK
        fixed = set()
        broken = set()
        for net, value in values.items():
            for key in old_point_keys.get(net, []):
                right = new_values.get(new_points.get(key), value) == value
                if key in changed_set and right:
                    fixed.add(key)
                elif key not in changed_set and not right:
                    broken.add(key)
        return fixed, broken

    changed_set = set(changed)
    old_near = near_nets(old_model, routed, [old_points[k] for k in changed], 8,
                         lambda n: n in old_model.driver and n not in ports)
    new_near = near_nets(new_model, new, [new_points[k] for k in changed], 8, unmatched)
    candidates = []
    for new_net in sorted(new_near):
        value = new_values[new_net]
        for old_net in old_near:
            distance = (value ^ old_values[old_net]).bit_count()
            if 0 < distance <= limit:
                candidates.append((distance, new_net, old_net))
    candidates.sort()
    substitutions = []
    for distance, new_net, old_net in candidates[:400]:
        fixed, broken = substitute(old_net, new_values[new_net])
        if fixed and not broken:
            substitutions.append((fixed, cone_cost(new_net, set()), new_net, old_net))

    chosen = []
    uncovered = set(changed)
    while uncovered:
        best = None
        for fixed, cost, new_net, old_net in substitutions:
            gain = len(fixed & uncovered)
            if gain == 0:
                continue
            copies = sum(cone_cost(new_points[k], set()) for k in fixed & uncovered)
            if copies <= cost:
                continue
            rank = (copies - cost, gain, -len(old_model.loads.get(old_net, [])))
            if best is None or rank > best[0]:
                best = (rank, fixed, new_net, old_net)
        if best is None:
            break
        chosen.append((best[2], best[3], sorted(best[1] & uncovered)))
        uncovered -= best[1]

    rewire = []
    cone_cells = {}
    for new_net, old_net, fixed in chosen:
        before = counter[0]
        target = map_net(new_net)
        for name, pin in old_model.loads.get(old_net, []):
            rewire.append((name, pin, old_net, target))
        cone_cells["%s for %d data inputs" % (old_net, len(fixed))] = (target, counter[0] - before)
    for key in sorted(uncovered):
        before = counter[0]
        target = map_net(new_points[key])
        rewire.append((routed_names[key[0]], key[1], old_points[key], target))
        cone_cells["%s/%s" % (routed_names[key[0]], key[1])] = (target, counter[0] - before)
    reconnect = [((name, pin), old_net, target) for name, pin, old_net, target in rewire]

    # The check's own bad case: one moved pin takes another patched net
    if args.swap_one:
        other = next(item for item in reconnect if item[2] != reconnect[0][2])
        reconnect[0] = (reconnect[0][0], reconnect[0][1], other[2])

    # A routed net that feeds many new pins feeds them through one new
    # buffer, so the routed paths through that net see one pin more, not a
    # new wire and every pin of the copied cone
    new_net_set = set(new_nets)
    taps = defaultdict(list)
    for index, (instance, cell_name, connections) in enumerate(new_cells):
        for pin, net in connections.items():
            if cells[cell_name].pins.get(pin) == "input" and net is not None and net not in new_net_set:
                taps[net].append((index, pin))
    buffered = 0
    for net in sorted(taps):
        if len(taps[net]) < args.tap_loads:
            continue
        counter[1] += 1
        tap_net = "%snet%d" % (args.prefix, counter[1])
        new_nets.append(tap_net)
        counter[0] += 1
        new_cells.append(("%scell%d" % (args.prefix, counter[0]), args.buffer, {"A": net, "Y": tap_net}))
        for index, pin in taps[net]:
            new_cells[index][2][pin] = tap_net
        buffered += 1

    # routed cells left without loads
    load_count = {net: len(loads) for net, loads in old_model.loads.items()}
    for key, old_net, target in reconnect:
        load_count[old_net] -= 1
    for instance, cell_name, connections in new_cells:
        for pin, net in connections.items():
            if cells[cell_name].pins.get(pin) == "input" and net is not None:
                load_count[net] = load_count.get(net, 0) + 1
    for key, old_net, target in reconnect:
        load_count[target] = load_count.get(target, 0) + 1
    removed = []
    removed_set = set()
    stack = [old_net for _, old_net, _ in reconnect]
    while stack:
        net = stack.pop()
        if load_count.get(net, 0) > 0 or net in ports:
            continue
        source = old_model.driver.get(net)
        if source is None or source[0] in removed_set:
            continue
        name = source[0]
        cell_name, pins = routed.insts[name]
        cell = cells[cell_name]
        if is_sequential(cell):
            continue
        outputs = [n for p, n in pins.items() if cell.pins.get(p) == "output" and n is not None]
        if any(load_count.get(n, 0) > 0 or n in ports for n in outputs):
            continue
        removed.append(name)
        removed_set.add(name)
        for pin, pin_net in pins.items():
            if cell.pins.get(pin) == "input" and pin_net is not None:
                load_count[pin_net] -= 1
                stack.append(pin_net)

    # the patched routed netlist must match the new one at every data input
    patched = Netlist()
    patched.inputs = routed.inputs
    patched.outputs = routed.outputs
    for name in routed.order:
        if name in removed_set:
            continue
        cell_name, pins = routed.insts[name]
        pins = dict(pins)
        for key, old_net, target in reconnect:
            if key[0] == name:
                pins[key[1]] = target
        patched.insts[name] = (cell_name, pins)
        patched.order.append(name)
    for instance, cell_name, connections in new_cells:
        patched.insts[instance] = (cell_name, connections)
        patched.order.append(instance)
    port_changes = [key for key in changed if key[0] == "port"]
    if port_changes:
        raise SystemExit("netlist_patch: output ports change function, which this patch does not rewire: %s"
                         % port_changes[:5])
    patched_model = Model(patched, cells, held)
    mismatches = []
    for seed in (args.seed + 1, args.seed + 2):
        check = seeded(seed)
        patched_values = patched_model.simulate(check)
        fresh_values = new_model.simulate(check)
        patched_points = patched_model.endpoints()
        for key, net in new_points.items():
            if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], p) for p in args.inserted):
                continue
            if fresh_values.get(net, 0) != patched_values.get(patched_points[key], 0):
                mismatches.append(key)
    mismatches = sorted(set(mismatches))

    # edits for the layout script
    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/netlist_patch.py from %s and %s\n" % (args.routed, args.new))
        for net in new_nets:
            out.write("eco_net %s\n" % net)
        for instance, cell_name, connections in new_cells:
            out.write("eco_cell %s %s\n" % (instance, cell_name))
            for pin, net in sorted(connections.items()):
                if net is not None:
                    out.write("eco_connect %s %s {%s}\n" % (instance, pin, net))
        for (name, pin), old_net, target in reconnect:
            out.write("eco_reconnect {%s} %s {%s}\n" % (name, pin, target))
        for name in removed:
            out.write("eco_remove {%s}\n" % name)

    with open(args.report, "w") as out:
        out.write("routed netlist       %s\n" % args.routed)
        out.write("new netlist          %s\n" % args.new)
        out.write("random vectors       %d, seed %d, checked with seeds %d and %d\n"
                  % (VECTORS, args.seed, args.seed + 1, args.seed + 2))
        out.write("data inputs          %d routed, %d new\n" % (len(old_points), len(new_points)))
        out.write("changed data inputs  %d\n" % len(changed))
        for key in changed:
            out.write("  %s/%s\n" % (routed_names[key[0]], key[1]))
        out.write("patch points         %d, each with its patched net and the cells first copied for it\n"
                  % len(cone_cells))
        for point, (target, count) in cone_cells.items():
            out.write("  %s -> %s, %d\n" % (point, target, count))
        out.write("pins moved           %d\n" % len(reconnect))
        out.write("tap buffers          %d, on routed nets that feed %d or more new pins\n"
                  % (buffered, args.tap_loads))
        out.write("cells added          %d\n" % len(new_cells))
        by_cell = defaultdict(int)
        for _, cell_name, _ in new_cells:
            by_cell[cell_name] += 1
        for cell_name in sorted(by_cell):
            out.write("  %-28s %d\n" % (cell_name, by_cell[cell_name]))
        out.write("nets added           %d\n" % len(new_nets))
        out.write("cells removed        %d\n" % len(removed))
        for name in removed:
            out.write("  %s %s\n" % (name, routed.insts[name][0]))
        out.write("mismatches after     %d\n" % len(mismatches))
        for key in mismatches[:20]:
            out.write("  %s/%s\n" % key)
    print(open(args.report).read().split("cells added")[0].strip().splitlines()[3])
    print("cells added %d, removed %d, mismatches after the patch %d"
          % (len(new_cells), len(removed), len(mismatches)))
    if mismatches:
        sys.exit(1)


if __name__ == "__main__":
    main()
