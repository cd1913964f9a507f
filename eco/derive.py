#!/usr/bin/env python3
# ==============================================================================
# derive.py      netlist patch from the start layout to the patched RTL
# ==============================================================================
"""Derive the ECO netlist patch.

Usage: derive.py START.def NEW.v LIBERTY... --tcl PATCH.tcl --report REPORT.txt

START.def is the routed start layout, NEW.v the synthesized netlist of the
patched RTL. Both are simulated from the same random register states and
inputs, in functional mode (scan_en and scan_mode at 0). Every register,
clock gate and macro input and every output whose value differs, or that the
start layout lacks, is an endpoint of the patch. Its new logic is copied from
NEW.v gate by gate, back to the first nets that the start layout already
carries with the same value in every vector, either as they are or through an
inverter. The result is a Tcl file of database edits for eco/eco.tcl.

Simulation only selects the cut points. The equivalence check of the patched
layout against NEW.v is the proof.
"""

import argparse
import gzip
import hashlib
import itertools
import random
import re
import sys
from collections import defaultdict

BLOCKS = 64
WIDTH = 256
VECTORS = BLOCKS * WIDTH
MASK = (1 << VECTORS) - 1
MIN_COUNT = 16
CELL_LIMIT = 400
FUNCTIONAL_ZERO = ("scan_en", "scan_mode")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = False
        self.macro = False


def group_end(text, start):
    depth = 1
    at = start
    while depth:
        brace = text.find("{", at)
        close = text.find("}", at)
        if brace != -1 and brace < close:
            depth += 1
            at = brace + 1
        else:
            depth -= 1
            at = close + 1
    return at


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = text[match.end():group_end(text, match.end())]
            if name in cells:
                continue
            cell = Cell(name)
            cell.macro = name.startswith("fakeram")
            cell.state = cell.macro or bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():group_end(body, pin.end())]
                pin_body = re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\}", "", pin_body))
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", text))
    for pin in sorted(inputs, key=len, reverse=True):
        text = re.sub(r"\b%s\b" % re.escape(pin), "v['%s']" % pin, text)
    return eval("lambda v, MASK: (%s) & MASK" % text)


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.insts = {}
        self.inputs = set()
        self.outputs = set()
        self.location = {}

    def drivers(self, cells):
        driver = {}
        loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell.outputs or (cell.macro and pin.startswith("rd_out")):
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        return driver, loads


def read_def(path):
    netlist = Netlist()
    with open(path) as stream:
        text = stream.read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        netlist.insts[name] = (master, {})
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            netlist.location[name] = (int(place.group(1)), int(place.group(2)))
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", pins, re.M | re.S):
        name, net, direction = match.groups()
        (netlist.inputs if direction == "INPUT" else netlist.outputs).add(name)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", nets, re.M):
        net = match.group(1)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            if inst == "PIN":
                continue
            netlist.insts[inst][1][pin] = net
    return netlist


def database_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_verilog(path):
    netlist = Netlist()
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    widths = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            bits = [name] if msb == "" else ["%s[%d]" % (name, i) for i in range(int(lsb), int(msb) + 1)]
            if msb != "":
                widths[name] = (int(msb), int(lsb))
            (netlist.inputs if direction == "input" else netlist.outputs).update(bits)
    for msb, lsb, names in re.findall(r"^\s*wire\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        if msb != "":
            for name in names.split(","):
                widths[name.strip()] = (int(msb), int(lsb))

    def expand(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            items = []
            for item in split_top(expression[1:-1]):
                items.extend(expand(item))
            return items
        if re.fullmatch(r"\d+'b[01]+", expression):
            return ["1'b%s" % bit for bit in expression.split("'b")[1]]
        if expression.startswith("\\"):
            return [database_name(expression)]
        if expression in widths and "[" not in expression:
            msb, lsb = widths[expression]
            return ["%s[%d]" % (expression, i) for i in range(msb, lsb - 1, -1)]
        return [expression]

    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, ports = match.groups()
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", ports):
            bits = expand(expression)
            if not bits or bits == [""]:
                continue
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, net in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = net
        netlist.insts[database_name(name)] = (master, pins)
    return netlist


def split_top(text):
    items, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            items.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    if current.strip():
        items.append(current)
    return items


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def register_name(name):
    return re.sub(r"\$_\w+$", "", name)


# Each bit of a vector is 1 with a probability that is drawn for each block of
# vectors and shared by all bits of one bus, so that wide decodes such as an
# all-ones field are met often.
BIASES = [(1, "and"), (2, "and"), (2, "or"), (4, "and"), (4, "or"), (8, "and"), (8, "or"), (1, "and")]


def source_value(key, seed):
    bus = re.sub(r"\\?\[\d+\\?\]", "", key)
    bias = random.Random(hashlib.sha256(("%d:bias:%s" % (seed, bus)).encode()).digest())
    generator = random.Random(hashlib.sha256(("%d:%s" % (seed, key)).encode()).digest())
    value = 0
    for block in range(BLOCKS):
        words, operation = BIASES[bias.randrange(len(BIASES))]
        bits = generator.getrandbits(WIDTH)
        for _ in range(words - 1):
            other = generator.getrandbits(WIDTH)
            bits = bits & other if operation == "and" else bits | other
        value |= bits << (block * WIDTH)
    return value


def simulate(netlist, cells, seed):
    driver, loads = netlist.drivers(cells)
    value = {"1'b0": 0, "1'b1": MASK}
    for port in netlist.inputs:
        value[port] = 0 if port.split("[")[0] in FUNCTIONAL_ZERO else source_value("port:" + port, seed)
    gates = []
    for name, (master, pins) in netlist.insts.items():
        cell = cells.get(master)
        if cell is None:
            continue
        if cell.state:
            for pin, net in pins.items():
                if driver.get(net) == (name, pin):
                    value[net] = source_value("state:%s/%s" % (register_name(name), pin), seed)
        else:
            gates.append(name)
    functions = {}
    pending = {}
    waiting = defaultdict(list)
    ready = []
    for name in gates:
        master, pins = netlist.insts[name]
        cell = cells[master]
        inputs = [pins[pin] for pin in cell.inputs if pin in pins]
        unknown = [net for net in inputs if net not in value and net in driver]
        pending[name] = len(set(unknown))
        for net in set(unknown):
            waiting[net].append(name)
        if not unknown:
            ready.append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.insts[name]
        cell = cells[master]
        arguments = {pin: value.get(pins.get(pin), 0) for pin in cell.inputs}
        for pin, function in cell.outputs.items():
            net = pins.get(pin)
            if net is None or function is None:
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(function, cell.inputs)
            value[net] = functions[key](arguments, MASK)
            for load in waiting.pop(net, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        sys.exit("derive: %d gates on a combinational loop or undriven cone, first %s" % (len(stuck), stuck[0]))
    return value, driver, loads


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def scan_twin(master):
    match = re.fullmatch(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)", master)
    return "SDF%sx%s_%s" % match.groups() if match else master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("new_netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco1_")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    old = read_def(options.start_def)
    new = read_verilog(options.new_netlist)
    missing = sorted({master for master, _ in new.insts.values() if master not in cells})
    if missing:
        sys.exit("derive: no Liberty for %s" % ", ".join(missing))

    old_value, old_driver, old_loads = simulate(old, cells, options.seed)
    new_value, new_driver, new_loads = simulate(new, cells, options.seed)

    # Old nets by value, clock nets and nets without loads aside
    by_value = defaultdict(list)
    for net, bits in old_value.items():
        if net.startswith("1'b") or net not in old_driver or not old_loads.get(net):
            continue
        inst, pin = old_driver[net]
        master = old.insts[inst][0]
        if master.startswith("ICG") or net.startswith("clknet") or "clkbuf" in inst:
            continue
        by_value[bits].append(net)

    # Of the start layout's nets that carry one value, a term takes the one
    # whose driver lies nearest to the register that it feeds, among drivers
    # of full strength. The weakest copy of the core reset, a hold buffer,
    # slowed the reset paths of the banks by 150 ps at SS when it took 16
    # more loads, and the strongest, far away, drew the new cells away from
    # their registers.
    def drive(net):
        master = old.insts[old_driver[net][0]][0]
        match = re.search(r"x(\d+)(?:p(\d+))?", master.split("_ASAP7")[0].replace("xp", "x0p"))
        return float("%s.%s" % (match.group(1), match.group(2) or 0)) if match else 1.0

    def start_net(bits, near=None):
        nets = [net for net in by_value[bits] if drive(net) >= 1.0] or by_value[bits]
        if near is None:
            return min(nets, key=lambda net: (-drive(net), len(old_loads.get(net, [])), net))

        def distance(net):
            x, y = old.location.get(old_driver[net][0], near)
            return abs(x - near[0]) + abs(y - near[1])
        return min(nets, key=lambda net: (distance(net), len(old_loads.get(net, [])), net))

    # State cells pair by name, without the suffix that synthesis appends
    old_state = {}
    for name, (master, pins) in old.insts.items():
        if master in cells and cells[master].state:
            old_state[register_name(name)] = name
    counterpart = {}
    for name, (master, pins) in new.insts.items():
        if cells[master].state and register_name(name) in old_state:
            counterpart[name] = old_state[register_name(name)]

    # Endpoints: inputs of state cells and output ports
    endpoints = []
    for name, (master, pins) in new.insts.items():
        cell = cells[master]
        if not cell.state:
            continue
        inputs = [pin for pin in pins if not pin.startswith("rd_out")] if cell.macro else cell.inputs
        for pin in inputs:
            if pin not in pins or pin in ("CLK", "clk"):
                continue
            net = pins[pin]
            if name in counterpart:
                old_net = old.insts[counterpart[name]][1].get(pin)
                if old_net is not None and old_value.get(old_net, 0) == new_value.get(net, 0):
                    continue
            endpoints.append((name, pin, net))
    for port in sorted(new.outputs):
        if port.startswith("scan_out"):
            continue
        if old_value.get(port, 0) != new_value.get(port, 0):
            endpoints.append(("PORT", port, port))

    new_state = {name for name in new.insts if cells[new.insts[name][0]].state and name not in counterpart}

    created = {}
    resolved = {}
    order = []
    counter = [0]

    def create(master, pins, name=None):
        if name is None:
            counter[0] += 1
            name = "%scell_%d" % (options.prefix, counter[0])
        created[name] = (master, pins)
        order.append(name)
        return name

    def new_net():
        counter[0] += 1
        return "%snet_%d" % (options.prefix, counter[0])

    def resolve(net):
        if net in resolved:
            return resolved[net]
        bits = new_value.get(net, 0)
        source = new_driver.get(net)
        if source and source[0] in new_state:
            base = register_name(source[0])
            resolved[net] = ("net", base[:-len(".u_cell")] + ".gated_clk" if source[1] == "GCLK" else base)
            state_nets[source] = resolved[net][1]
            return resolved[net]
        ones = bin(bits).count("1")
        if net == "1'b0" or net == "1'b1" or (source and new.insts[source[0]][0].startswith("TIE")):
            high = net == "1'b1" or (source and new.insts[source[0]][0].startswith("TIEHI"))
            wire = new_net()
            create("TIEHIx1_ASAP7_75t_R" if high else "TIELOx1_ASAP7_75t_R", {"H" if high else "L": ("net", wire)})
            resolved[net] = ("net", wire)
            return resolved[net]
        if MIN_COUNT <= ones <= VECTORS - MIN_COUNT:
            if bits in by_value:
                resolved[net] = ("old", start_net(bits))
                return resolved[net]
            inverse = ~bits & MASK
            if inverse in by_value:
                wire = new_net()
                create("INVx1_ASAP7_75t_R", {"A": ("old", start_net(inverse)), "Y": ("net", wire)})
                resolved[net] = ("net", wire)
                return resolved[net]
        if source is None:
            if net in new.inputs:
                resolved[net] = ("port", net)
                return resolved[net]
            sys.exit("derive: net %s has no driver" % net)
        inst, out_pin = source
        master, pins = new.insts[inst]
        cell = cells[master]
        if cell.state:
            sys.exit("derive: %s/%s of the new netlist has no match in the start layout" % (inst, out_pin))
        wire = new_net()
        resolved[net] = ("net", wire)
        connections = {out_pin: ("net", wire)}
        for pin in cell.inputs:
            if pin in pins:
                connections[pin] = resolve(pins[pin])
        create(master, connections)
        if len(created) > CELL_LIMIT:
            sys.exit("derive: more than %d cells, the cut points are not found" % CELL_LIMIT)
        return resolved[net]

    # A changed input that keeps its start logic gets one gate in front of
    # it, where the new value is the old one with some vectors set (an OR),
    # cleared (an AND) or chosen from another term (a multiplexer). The terms
    # are ANDs of at most three nets of the new cone that the start layout
    # carries in either polarity, or new registers.
    inverters = {}

    def literal(value):
        if value in literal_nets:
            if literal_nets[value][0] == "old" and value in by_value:
                literal_nets[value] = ("old", start_net(value, place[0]))
            return literal_nets[value]
        if value in cone_nets:
            literal_nets[value] = resolve(cone_nets[value])
            return literal_nets[value]
        inverse = ~value & MASK
        if inverse not in literal_nets and inverse in cone_nets:
            literal_nets[inverse] = resolve(cone_nets[inverse])
        if inverse in literal_nets and inverse not in inverters:
            wire = new_net()
            create("INVx1_ASAP7_75t_R", {"A": literal_nets[inverse], "Y": ("net", wire)})
            inverters[inverse] = ("net", wire)
        return inverters[inverse]

    # Cells that resolve() would add for a net, for the choice of terms
    copy_costs = {}

    def copy_cost(net, depth=0):
        if net in resolved or net in copy_costs:
            return 0 if net in resolved else copy_costs[net]
        bits = new_value.get(net, 0)
        source = new_driver.get(net)
        ones = bin(bits).count("1")
        if MIN_COUNT <= ones <= VECTORS - MIN_COUNT and (bits in by_value or bits in literal_nets):
            cost = 0
        elif MIN_COUNT <= ones <= VECTORS - MIN_COUNT and (~bits & MASK) in by_value:
            cost = 1
        elif source is None or source[0] in new_state or cells[new.insts[source[0]][0]].state or depth > 20:
            cost = 0 if source is None or source[0] in new_state else CELL_LIMIT
        else:
            master, pins = new.insts[source[0]]
            cost = 1 + sum(copy_cost(pins[pin], depth + 1) for pin in cells[master].inputs if pin in pins)
        copy_costs[net] = cost
        return cost

    def cone_literals(net, depth=12):
        found = {}
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, level = queue.pop()
            if current in seen or level > depth:
                continue
            seen.add(current)
            bits = new_value.get(current, 0)
            source = new_driver.get(current)
            ones = bin(bits).count("1")
            if source and source[0] in new_state:
                found[bits] = 0
            elif MIN_COUNT <= ones <= VECTORS - MIN_COUNT and bits in by_value:
                found[bits] = 0
            elif MIN_COUNT <= ones <= VECTORS - MIN_COUNT and source:
                found.setdefault(bits, copy_cost(current))
                cone_nets.setdefault(bits, current)
            if source and source[0] not in new_state and not cells[new.insts[source[0]][0]].state:
                master, pins = new.insts[source[0]]
                for pin in cells[master].inputs:
                    if pin in pins:
                        queue.append((pins[pin], level + 1))
        for bits in list(found):
            found.setdefault(~bits & MASK, found[bits] + 1)
        return found

    # Terms other than a multiplexer's select take only nets that exist,
    # since a copied net would bring its logic back in front of the register.
    def direct(bits):
        return bits in literal_nets or (~bits & MASK) in literal_nets

    def product(values):
        result = MASK
        for value in values:
            result &= value
        return result

    def template(old_net, net, near):
        place[0] = near
        new_bits = new_value.get(net, 0)
        old_bits = old_value.get(old_net, 0)
        literals = cone_literals(net)
        if old_bits & ~new_bits & MASK == 0:
            added = new_bits & ~old_bits & MASK
            usable = [bits for bits in literals if added & ~bits & MASK == 0 and direct(bits)]
            best = None
            for count in (1, 2, 3):
                for chosen in itertools.combinations(usable, count):
                    if product(chosen) & ~new_bits & MASK == 0:
                        cost = count + sum(literals[bits] for bits in chosen)
                        if best is None or cost < best[0]:
                            best = (cost, chosen)
                if best:
                    break
            if best:
                chosen = best[1]
                wire = new_net()
                terms = [literal(bits) for bits in chosen]
                if len(chosen) == 1:
                    create("OR2x2_ASAP7_75t_R", {"A": ("old", old_net), "B": terms[0], "Y": ("net", wire)})
                elif len(chosen) == 2:
                    create("AO21x1_ASAP7_75t_R", {"A1": terms[0], "A2": terms[1], "B": ("old", old_net), "Y": ("net", wire)})
                else:
                    create("AO31x2_ASAP7_75t_R", {"A1": terms[0], "A2": terms[1], "A3": terms[2], "B": ("old", old_net),
                                                   "Y": ("net", wire)})
                return ("net", wire), "or"
        changed = new_bits ^ old_bits
        for select in sorted(literals, key=lambda bits: literals[bits] + literals.get(~bits & MASK, 1)):
            if changed & ~select & MASK or select == MASK or (~select & MASK) not in literals:
                continue
            wanted = new_bits & select
            if wanted == 0:
                wire = new_net()
                create("AND2x2_ASAP7_75t_R", {"A": ("old", old_net), "B": literal(~select & MASK), "Y": ("net", wire)})
                return ("net", wire), "and"
            usable = [bits for bits in literals if wanted & ~bits & MASK == 0 and direct(bits)]
            for count in (1, 2):
                for chosen in itertools.combinations(usable, count):
                    if product(chosen) & select == wanted:
                        wire = new_net()
                        terms = [literal(bits) for bits in chosen]
                        if count == 1:
                            create("AO22x1_ASAP7_75t_R", {"A1": ("old", old_net), "A2": literal(~select & MASK),
                                                          "B1": literal(select), "B2": terms[0], "Y": ("net", wire)})
                        else:
                            create("AO32x1_ASAP7_75t_R", {"A1": literal(select), "A2": terms[0], "A3": terms[1],
                                                          "B1": ("old", old_net), "B2": literal(~select & MASK),
                                                          "Y": ("net", wire)})
                        return ("net", wire), "mux"
        return None, None

    # Nets that a term can use: the start layout's, the new registers', and
    # nets of the new logic, which are copied when a term takes them
    cone_nets = {}
    literal_nets = {}
    place = [None]
    for bits, nets in by_value.items():
        literal_nets[bits] = ("old", start_net(bits))

    state_nets = {}
    edits = []
    forms = defaultdict(int)
    for name, pin, net in endpoints:
        if name in new_state:
            for pin_name, out_net in new.insts[name][1].items():
                if pin_name in cells[new.insts[name][0]].outputs:
                    literal_nets[new_value[out_net]] = resolve(out_net)
    for name, pin, net in endpoints:
        if name == "PORT":
            edits.append(("port", pin, resolve(net)))
        elif name in new_state:
            continue
        else:
            old_net = old.insts[counterpart[name]][1].get(pin)
            near = old.location.get(counterpart[name])
            target, form = template(old_net, net, near) if old_net else (None, None)
            if target is None:
                target, form = resolve(net), "copy"
            forms[form] += 1
            edits.append(("pin", counterpart[name], pin, target))

    # New state cells: registers become scan flops, under their own names
    clocks = []
    for name in sorted(new_state):
        master, pins = new.insts[name]
        cell = cells[master]
        connections = {}
        for pin, net in pins.items():
            if pin in cell.outputs:
                key = (name, pin)
                connections[pin] = ("net", state_nets.get(key) or resolve(net)[1])
            elif pin in ("CLK",):
                source = new_driver.get(net)
                if source and source[0] in new_state:
                    resolve(net)
                    connections[pin] = ("net", resolved[net][1])
                else:
                    siblings = [counterpart[inst] for inst, load_pin in new_loads[net] if inst in counterpart and load_pin == "CLK"]
                    connections[pin] = ("clock", [(inst, "CLK") for inst in siblings])
                    clocks.append(name)
            elif pin == "SE" and net in new.inputs:
                connections[pin] = ("port", net)
            else:
                connections[pin] = resolve(net)
        create(scan_twin(master), connections, name)

    with open(options.tcl, "w") as stream:
        stream.write("# Generated by eco/derive.py from %s and %s. Do not edit.\n" % (options.start_def, options.new_netlist))
        for name in order:
            master, connections = created[name]
            pins = " ".join("{%s %s}" % (pin, format_target(target)) for pin, target in sorted(connections.items()))
            stream.write("eco_cell {%s} %s {%s}\n" % (name, master, pins))
        for edit in edits:
            if edit[0] == "pin":
                stream.write("eco_reconnect {%s} %s %s\n" % (edit[1], edit[2], format_target(edit[3])))
            else:
                stream.write("eco_port {%s} %s\n" % (edit[1], format_target(edit[2])))

    kinds = defaultdict(int)
    for name in order:
        kinds[re.sub(r"_ASAP7_75t_\w+$", "", created[name][0])] += 1
    with open(options.report, "w") as stream:
        stream.write("ECO patch derived from %s and %s\n" % (options.start_def, options.new_netlist))
        stream.write("vectors %d, seed %d\n" % (VECTORS, options.seed))
        stream.write("endpoints %d, cells %d\n" % (len(endpoints), len(order)))
        stream.write("patch forms: %s\n\n" % ", ".join("%s %d" % item for item in sorted(forms.items())))
        stream.write("Endpoints\n")
        for name, pin, net in endpoints:
            stream.write("  %s/%s%s\n" % (counterpart.get(name, name), pin, " (new)" if name in new_state else ""))
        stream.write("\nCells by kind\n")
        for kind, count in sorted(kinds.items()):
            stream.write("  %-12s %3d\n" % (kind, count))
        stream.write("\nCut points in the start layout\n")
        for net, target in sorted(resolved.items(), key=lambda item: str(item[1])):
            if target[0] == "old":
                stream.write("  %s\n" % target[1])
    print("derive: %d endpoints, %d cells, written %s" % (len(endpoints), len(order), options.tcl))


def format_target(target):
    kind, value = target
    if kind == "clock":
        return "{clock {%s}}" % " ".join("{%s %s}" % item for item in value)
    return "{%s {%s}}" % (kind, value)


if __name__ == "__main__":
    main()
