#!/usr/bin/env python3
# ECO 2 plan on the routed database of release 1.4: finds the points of the change by name and function,
# maps the clear of MISMATCH onto free spare cells, and writes the edit as plain router commands with a plan
# of the cells and nets that it touches. No cell is added, removed or moved.
import argparse
import glob
import gzip
import os
import random
import re
import sys

ROW_HEIGHT = 270
# longest hop of the clear between two buffers, |dx| + |dy| in database units
HOP = 38000
SAMPLES = 4096
LOWER = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}


def fail(message):
    sys.exit(f"eco2_plan: {message}")


# liberty: pin directions, output functions and whether a cell holds state
def read_liberty(folder):
    cells = {}
    files = [name for name in glob.glob(f"{folder}/asap7sc7p5t_*_SS_nldm_2*.lib*") if "250407" not in name]
    if not files:
        fail(f"no slow-corner Liberty in {folder}")
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                head = body[pin.end():pin.end() + 3000].split("timing")[0]
                direction = re.search(r'direction\s*:\s*"?(\w+)', head)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            state = re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body) is not None
            cells[match.group(1)] = (pins, state)
    return cells


def python_function(text):
    # bitwise over integers that hold one sample a bit
    text = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    return compile(text.strip(), "function", "eval")


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        self.cells = cells
        self.instances = {}
        for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            if master not in cells and not master.startswith("fake"):
                fail(f"cell {master} of {name} is in no Liberty read")
            connections = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.instances[name.lstrip("\\")] = (master, connections)
        if re.search(r"\n\s*assign\s", text):
            fail("the netlist has assign statements, which this reader does not follow")
        self.driver = {}
        self.loads = {}
        self.functions = {}
        for name, (master, connections) in self.instances.items():
            pins = cells.get(master, ({}, True))[0]
            for pin, net in connections.items():
                if not net:
                    continue
                if pins.get(pin, (None, None))[0] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, instance, pin):
        return self.instances[instance][1][pin]

    def combinational(self, instance):
        master = self.instances[instance][0]
        return master in self.cells and not self.cells[master][1]

    def inputs(self, instance):
        master, connections = self.instances[instance]
        pins = self.cells[master][0]
        return {pin: net for pin, net in connections.items() if pins.get(pin, (None,))[0] == "input"}

    def support(self, net, limit):
        seen = set()
        support = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in self.driver or not self.combinational(self.driver[current][0]):
                support.add(current)
                if len(support) > limit:
                    return None
                continue
            stack.extend(self.inputs(self.driver[current][0]).values())
        return support

    def cone(self, net, depth):
        seen = {net}
        layer = [net]
        for _ in range(depth):
            following = []
            for current in layer:
                if current in self.driver and self.combinational(self.driver[current][0]):
                    for source in self.inputs(self.driver[current][0]).values():
                        if source not in seen:
                            seen.add(source)
                            following.append(source)
            layer = following
        return seen

    def evaluate(self, net, values, memo, mask=(1 << SAMPLES) - 1):
        # values and results are integers of one sample a bit, as wide as the mask
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        instance, pin = self.driver[net]
        master = self.instances[instance][0]
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = python_function(self.cells[master][0][pin][1])
        inputs = {name: self.evaluate(source, values, memo, mask) for name, source in self.inputs(instance).items()}
        memo[net] = eval(self.functions[key], {}, inputs) & mask
        return memo[net]

    def evaluate_with(self, net, values, changes, memo=None):
        # as evaluate, with the pins of changes taking their net ORed with a value, or ANDed with its
        # complement: {(instance, pin): (net, "or" or "and", value)}
        memo = {} if memo is None else memo
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        instance, pin = self.driver[net]
        master = self.instances[instance][0]
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = python_function(self.cells[master][0][pin][1])
        inputs = {}
        for name, source in self.inputs(instance).items():
            value = self.evaluate_with(source, values, changes, memo)
            if (instance, name) in changes:
                _, kind, extra = changes[(instance, name)]
                value = value | extra if kind == "or" else value & ~extra
            inputs[name] = value
        memo[net] = eval(self.functions[key], {}, inputs) & ((1 << SAMPLES) - 1)
        return memo[net]

    def register(self, pattern):
        found = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail(f"{len(found)} instances match {pattern}, not one")
        master = self.instances[found[0]][0]
        if not self.cells.get(master, ({}, False))[1]:
            fail(f"{found[0]} ({master}) is not a register")
        return found[0]


# placed components of the DEF
def read_components(path):
    components = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "COMPONENTS"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place:
                    name = words[1].replace("\\[", "[").replace("\\]", "]")
                    components[name] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
    return components


# layers of the routed wires and vias of each net of the DEF
def read_net_layers(path, wanted):
    layers = {}
    section = False
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                section = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not section:
                continue
            if words[0] == "-":
                net = words[1].replace("\\[", "[").replace("\\]", "]").replace("\\.", ".")
                continue
            if net not in wanted:
                continue
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)\b", line):
                layers.setdefault(net, set()).add(layer)
            for via in re.findall(r"\) (VIA(\d)(\d)\w*)", line):
                layers.setdefault(net, set()).add(f"V{via[1]}")
    return layers


def read_widths(lef_folder):
    widths = {}
    for name in glob.glob(f"{lef_folder}/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{lef_folder}/fake*.lef"):
        with open(name) as handle:
            text = handle.read()
        for master, width in re.findall(r"MACRO (\S+)\s.*?SIZE ([\d.]+) BY", text, re.S):
            widths[master] = round(float(width) * 1000)
    return widths


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(places):
    return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))


class Spares:
    # free spare cells by group, taken nearest first
    def __init__(self, netlist, components, widths):
        self.netlist = netlist
        self.cells = {}
        self.place = {}
        for name, (master, x, y, _) in components.items():
            match = re.fullmatch(r"(spare_\d+_\d+)\.(\w+)", name)
            if not match:
                continue
            self.cells.setdefault(match.group(1), {})[match.group(2)] = name
            self.place[name] = (x + widths[master] // 2, y + ROW_HEIGHT // 2)
        if not self.cells:
            fail("the DEF has no spare groups")
        self.centre = {group: mean([self.place[name] for name in cells.values()])
                       for group, cells in self.cells.items()}
        self.used = {}

    def tie(self, group):
        return self.netlist.net(self.cells[group]["tie_low"], "L")

    def take(self, kinds, near, purpose, limit=None):
        # the nearest group that has every cell kind of the list free
        best = None
        for group, centre in self.centre.items():
            if limit is not None and distance(centre, limit[0]) > limit[1]:
                continue
            free = [kind for kind in kinds if self.cells[group][kind] not in self.used]
            if len(free) != len(kinds):
                continue
            key = (distance(centre, near), group)
            if best is None or key < best:
                best = key
        if best is None:
            return None
        group = best[1]
        names = [self.cells[group][kind] for kind in kinds]
        for name in names:
            self.used[name] = purpose
        return group, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--edit", required=True, help="router commands of the edit")
    parser.add_argument("--plan", required=True, help="cells and nets that the edit touches")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    liberty = read_liberty(f"{flow_home}/platforms/asap7/lib/NLDM")
    netlist = Netlist(args.netlist, liberty)
    components = read_components(args.def_file)
    widths = read_widths(f"{flow_home}/platforms/asap7/lef")
    spares = Spares(netlist, components, widths)

    def centre(instance):
        master, x, y, _ = components[instance]
        return (x + widths[master] // 2, y + ROW_HEIGHT // 2)

    def driver_place(net):
        return centre(netlist.driver[net][0])

    # the decode: a write is pending and its word address is 7 (MISMATCH); the high half of the window,
    # which alone makes a pending write wait for the core, is never at address 7
    literals = {}
    for bit in range(14):
        register = netlist.register(rf"regs\.write_address\[{bit}\]\S*")
        literals[netlist.net(register, "QN")] = bit < 3
    for pattern, wanted in ((r"regs\.write_address_held\S*", True), (r"regs\.write_data_held\S*", True),
                            (r"regs\.axil_bvalid\S*", False), (r"regs\.write_waiting\S*", False)):
        literals[netlist.net(netlist.register(pattern), "QN")] = wanted
    # QN carries the complement of each register, so a literal is true where its net equals not wanted
    # existing nets of the register block that are an AND of some literals, at either polarity, checked
    # over every assignment of their support, since a wide AND is 0 in almost every random sample
    def truth_table(support):
        size = 1 << len(support)
        everything = (1 << size) - 1
        values = {}
        for index, source in enumerate(support):
            half = 1 << index
            block = ((1 << half) - 1) << half
            values[source] = block * (everything // ((1 << (2 * half)) - 1))
        return values, everything

    roots = []
    for name in netlist.instances:
        if name.startswith("regs.") and not netlist.combinational(name):
            for pin in ("D", "ENA"):
                if pin in netlist.instances[name][1]:
                    roots.append(netlist.net(name, pin))
    candidates = set()
    for root in roots:
        candidates |= netlist.cone(root, 12)
    partials = []
    for net in sorted(candidates):
        if net in literals or net not in netlist.driver or not netlist.combinational(netlist.driver[net][0]):
            continue
        support = netlist.support(net, len(literals))
        if not support or not support <= set(literals) or len(support) < 2:
            continue
        support = sorted(support)
        values, everything = truth_table(support)
        product = everything
        for source in support:
            # QN carries the complement of each register, so a literal is true where its net equals not wanted
            product &= (~values[source] & everything) if literals[source] else values[source]
        got = netlist.evaluate(net, values, {}, everything)
        if got == product:
            partials.append((len(support), net, True, frozenset(support)))
        elif got == (~product & everything):
            partials.append((len(support), net, False, frozenset(support)))

    # cover the literals with the widest partial products, then the register outputs themselves
    terms = []
    left = set(literals)
    term_support = {}
    for size, net, true, support in sorted(partials, key=lambda item: (-item[0], item[1])):
        if support <= left:
            terms.append((net, true))
            term_support[net] = support
            left -= support
    for net in sorted(left):
        # QN equals the literal where the register must be 0
        terms.append((net, not literals[net]))

    decode_terms = list(terms)
    edits = []          # (instance, pin, net)
    plan_cells = []     # (cell, purpose)

    def use(kinds, near, purpose, limit=None):
        taken = spares.take(kinds, near, purpose, limit)
        if taken is None and kinds[0].startswith("inv_"):
            taken = spares.take(["inv_1" if kinds[0] == "inv_0" else "inv_0"], near, purpose, limit)
        if taken is None:
            fail(f"no free spare group with {' '.join(kinds)} for {purpose}")
        group, names = taken
        for name in names:
            plan_cells.append((name, purpose))
        return group, names

    def output(name):
        master, connections = netlist.instances[name]
        pin = "QN" if "QN" in connections else "Y"
        return connections[pin]

    def connect(name, pin, net):
        edits.append((name, pin, net))

    # The AND of the terms in two stages of polarity: true terms become complemented products by NAND2 (a
    # lone one by an inverter), and complemented terms are joined by OR2, which keeps them complemented, so
    # that the decode ends in the clear's complement.
    def gate(kinds, inputs, purpose):
        for kind in kinds:
            taken = spares.take([kind], mean([driver_place(net) for net in inputs]), purpose)
            if taken:
                cell = taken[1][0]
                plan_cells.append((cell, purpose))
                for pin, net in zip(("A", "B"), inputs):
                    connect(cell, pin, net)
                return output(cell)
        fail(f"no free {' or '.join(kinds)} for {purpose}")

    true_terms = [net for net, true in terms if true]
    false_terms = [net for net, true in terms if not true]
    while true_terms:
        if len(true_terms) >= 2:
            false_terms.append(gate(["nand2_0", "nand2_1"], [true_terms.pop(0), true_terms.pop(0)], "decode"))
        else:
            false_terms.append(gate(["inv_0", "inv_1"], [true_terms.pop(0)], "decode"))
    while len(false_terms) > 1:
        false_terms.append(gate(["or2"], [false_terms.pop(0), false_terms.pop(0)], "decode"))
    decoded = false_terms[0]

    # the counter, its clock gate and the counter's data nets
    counter = [netlist.register(rf"blender\.mismatch_count\[{bit}\]\S*") for bit in range(16)]
    clock_net = netlist.net(counter[0], "CLK")
    gate = None
    while clock_net in netlist.driver:
        instance, _ = netlist.driver[clock_net]
        master = netlist.instances[instance][0]
        if master.startswith("ICG"):
            gate = instance
            break
        if not re.match(r"(BUF|CKBUF|HB)", master):
            fail(f"the counter's clock passes {instance} ({master})")
        clock_net = netlist.net(instance, "A")
    if gate is None:
        fail("no clock gate in front of the counter")
    enable = netlist.net(gate, "ENA")
    counter_place = mean([centre(name) for name in counter])

    # the clear crosses the die on the strong buffers of successive groups, no hop over the limit
    hops = []

    def chain(net, here, target, purpose):
        while distance(here, target) > HOP:
            best = None
            for group, place in spares.centre.items():
                name = spares.cells[group]["buf_strong"]
                if name in spares.used or distance(place, here) > HOP:
                    continue
                key = (distance(place, target), group)
                if best is None or key < best:
                    best = key
            if best is None or best[0] >= distance(here, target):
                fail(f"the chain of the clear stops at {here}")
            name = spares.cells[best[1]]["buf_strong"]
            spares.used[name] = purpose
            plan_cells.append((name, purpose))
            connect(name, "A", net)
            net = output(name)
            hops.append((name, distance(here, spares.place[name])))
            here = spares.place[name]
        return net, here

    clear_source = driver_place(decoded)
    decoded, here = chain(decoded, clear_source, counter_place, "clear chain to the counter")

    # the complement drives the sixteen data gates around the counter through a strong buffer, and an
    # inverter gives the clear itself for the clock gate
    group, (driver,) = use(["buf_strong"], counter_place, "clear complement for the data bits")
    connect(driver, "A", decoded)
    clear_low = output(driver)
    group, (invert,) = use(["inv_1"], centre(gate), "clear for the clock gate")
    connect(invert, "A", decoded)
    clear = output(invert)

    # The enable gains the clear at a pin of its cone whose net keeps below M5, so that no upper wire moves:
    # the net on that pin becomes an OR of itself and the clear, or an AND with the clear's complement where
    # the path inverts. Each choice is checked by simulation over the inputs of the cone.
    cone = netlist.cone(enable, 6)
    boundary = sorted(net for net in cone if net not in netlist.driver
                      or not netlist.combinational(netlist.driver[net][0])
                      or not set(netlist.inputs(netlist.driver[net][0]).values()) <= cone)
    random.seed(3)
    cone_values = {net: random.getrandbits(SAMPLES) for net in boundary}
    clear_value = random.getrandbits(SAMPLES)
    wanted = netlist.evaluate(enable, cone_values, {}) | clear_value
    cone_layers = read_net_layers(args.def_file, cone)
    levels = {enable: 0}
    for depth in range(1, 7):
        for net in [net for net, level in levels.items() if level == depth - 1]:
            if net in netlist.driver and netlist.combinational(netlist.driver[net][0]):
                for source in netlist.inputs(netlist.driver[net][0]).values():
                    levels.setdefault(source, depth)
    def reaches_enable_alone(instance):
        # the pin's cell must lead to the gate's enable and to nothing else, such as the reset branch
        net = output(instance)
        while True:
            loads = netlist.loads.get(net, [])
            if len(loads) != 1:
                return False
            load, load_pin = loads[0]
            if load == gate:
                return load_pin == "ENA"
            if not netlist.combinational(load):
                return False
            net = output(load)

    choices = []
    for net in sorted(cone):
        for instance, pin in netlist.loads.get(net, []):
            if instance != gate and not (netlist.combinational(instance) and output(instance) in cone
                                         and reaches_enable_alone(instance)):
                continue
            if instance == gate and pin != "ENA":
                continue
            for kind in ("or", "and"):
                if instance == gate:
                    base = netlist.evaluate(enable, cone_values, {})
                    got = base | clear_value if kind == "or" else base & ~clear_value
                else:
                    got = netlist.evaluate_with(enable, cone_values, {(instance, pin): (net, kind, clear_value)})
                if got == wanted:
                    upper = bool(cone_layers.get(net, set()) - LOWER)
                    far = distance(centre(instance), here) > HOP
                    choices.append((upper, far, levels.get(net, 9), distance(centre(instance), counter_place), net,
                                    instance, pin, kind))
    # The gate passes the clock while ENA or SE is high, and SE takes scan_en, which is 0 in function. So the
    # clear may join SE instead, where no net of the enable's own cone within a hop keeps below M5: a chain
    # across the die to a far point of the cone made the router move untouched nets on M5 and M6.
    test_net = netlist.net(gate, "SE")
    test_layers = read_net_layers(args.def_file, {test_net})
    choices.append((bool(test_layers.get(test_net, set()) - LOWER), distance(centre(gate), here) > HOP, 9,
                    distance(centre(gate), counter_place), test_net, gate, "SE", "or"))
    if not choices:
        fail("no pin of the enable's cone can take the clear")
    upper, _, _, _, point_net, point_instance, point_pin, kind = min(choices)
    point_place = centre(point_instance)
    if distance(point_place, here) <= HOP:
        point_clear, point_clear_low = clear, clear_low
    else:
        point_clear, _ = chain(clear, clear_source, point_place, "clear chain to the enable")
        point_clear_low = None
    if kind == "or":
        group, (cell,) = use(["or2"], point_place, "gate enable")
        connect(cell, "A", point_net)
        connect(cell, "B", point_clear)
    elif point_clear_low:
        group, (cell,) = use(["and2"], point_place, "gate enable")
        connect(cell, "A", point_net)
        connect(cell, "B", point_clear_low)
    else:
        group, (invert_here, cell) = use(["inv_0", "and2"], point_place, "gate enable")
        connect(invert_here, "A", point_clear)
        connect(cell, "A", point_net)
        connect(cell, "B", output(invert_here))
    connect(point_instance, point_pin, output(cell))
    enable_point = f"{point_instance}/{point_pin} on {point_net}, {kind}" + (", wires above M4" if upper else "")

    # each data bit is held at 0 while the clear is up, by an AND of the old data and the clear's complement
    forms = (["and2"], ["nand2_0", "inv_0"], ["nand2_1", "inv_1"], ["aoi22", "oai22"])
    for bit, register in sorted(enumerate(counter), key=lambda item: item[0]):
        data = netlist.net(register, "D")
        taken = None
        for kinds in sorted(forms, key=len):
            taken = spares.take(list(kinds), centre(register), f"data bit {bit}", (centre(register), HOP))
            if taken:
                break
        if taken is None:
            fail(f"no free spare gate near data bit {bit}")
        group, names = taken
        for name in names:
            plan_cells.append((name, f"data bit {bit}"))
        if len(names) == 1:
            connect(names[0], "A", data)
            connect(names[0], "B", clear_low)
            last = names[0]
        elif names[0].endswith("aoi22"):
            connect(names[0], "A1", data)
            connect(names[0], "A2", clear_low)
            connect(names[1], "A1", output(names[0]))
            connect(names[1], "B1", output(names[0]))
            last = names[1]
        else:
            connect(names[0], "A", data)
            connect(names[0], "B", clear_low)
            connect(names[1], "A", output(names[0]))
            last = names[1]
        connect(register, "D", output(last))

    # ID bits 7:0 read 0x03: bit 0 moves from the tie-low to the tie-high of its pair
    low = "regs.metal_id.bit0_low"
    high = "regs.metal_id.bit0_high"
    old_bit = netlist.net(low, "L")
    new_bit = netlist.net(high, "H")
    for instance, pin in netlist.loads.get(old_bit, []):
        connect(instance, pin, new_bit)
    if not netlist.loads.get(old_bit):
        fail("revision bit 0 has no load")

    # nets: those that lose a pin are routed again in whole, the others keep their wires and gain a branch
    before = {(instance, pin): netlist.instances[instance][1].get(pin, "") for instance, pin, _ in edits}
    if len(before) != len(edits):
        fail("a pin is edited twice")
    lose = sorted({net for net in before.values() if net})
    gain = sorted({net for _, _, net in edits} - set(lose))
    touched = set(lose) | set(gain)
    layers = read_net_layers(args.def_file, touched)

    def database_name(instance):
        return instance.replace("[", "\\[").replace("]", "\\]")

    with open(args.edit, "w") as handle:
        handle.write("# generated by flow/eco2/plan.py from the routed database of release 1.4; do not edit\n")
        handle.write("set block [ord::get_db_block]\n\n")
        # spare and revision cells and their ties are held by dont_touch, which stops any change of a pin
        handle.write("set held {}\n")
        objects = [("Inst", instance) for instance in sorted({instance for instance, _, _ in edits})]
        objects += [("Net", net) for net in sorted(touched)]
        for kind, name in objects:
            handle.write(f"set object [$block find{kind} {{{database_name(name)}}}]\n")
            handle.write("if {[$object isDoNotTouch]} { lappend held $object; $object setDoNotTouch 0 }\n")
        handle.write("\n")
        for instance, pin, net in edits:
            handle.write(f"set iterm [[$block findInst {{{database_name(instance)}}}] findITerm {pin}]\n")
            handle.write("$iterm disconnect\n")
            handle.write(f"$iterm connect [$block findNet {{{database_name(net)}}}]\n")
        handle.write("\nforeach object $held { $object setDoNotTouch 1 }\n")
        handle.write(f"\nset eco_used_cells {{{' '.join(sorted({name for name, _ in plan_cells}))}}}\n")
        handle.write(f"set eco_lost_pin_nets {{{' '.join(database_name(net) for net in lose)}}}\n")
        handle.write(f"set eco_gained_pin_nets {{{' '.join(database_name(net) for net in gain)}}}\n")

    with open(args.plan, "w") as handle:
        handle.write("spare cell\tpurpose\tx_um\ty_um\n")
        for name, purpose in plan_cells:
            x, y = spares.place[name]
            handle.write(f"{name}\t{purpose}\t{x / 1000:.3f}\t{y / 1000:.3f}\n")
        handle.write("\npin\tfrom net\tto net\n")
        for instance, pin, net in edits:
            handle.write(f"{instance}/{pin}\t{before[(instance, pin)]}\t{net}\n")
        handle.write("\nchain hop\tlength_um\n")
        for name, length in hops:
            handle.write(f"{name}\t{length / 1000:.1f}\n")
        handle.write("\ntouched net\tkind\tlayers of its wires before the edit\n")
        for net in sorted(touched):
            kind = "routed again" if net in lose else "gains a branch"
            handle.write(f"{net}\t{kind}\t{' '.join(sorted(layers.get(net, []))) or 'none'}\n")
        handle.write(f"\nspare cells used\t{len(plan_cells)}\n")
        handle.write(f"groups used\t{len({name.split('.')[0] for name, _ in plan_cells})}\n")
        handle.write("decode terms\t" + " ".join(f"{net}:{int(true)}" for net, true in decode_terms) + "\n")
        register_of = {netlist.net(name, "QN"): name for name in netlist.instances
                       if "QN" in netlist.instances[name][1]}
        for net, true in decode_terms:
            support = term_support.get(net, {net})
            names = sorted(register_of.get(source, source).split("$")[0] for source in support)
            handle.write(f"decode term\t{net} {'equals' if true else 'is the complement of'} the AND of "
                         f"{len(names)} literals: {' '.join(names)}\n")
        handle.write(f"chain hops\t{len(hops)}, longest {max((length for _, length in hops), default=0) / 1000:.1f} um\n")
        handle.write(f"enable takes the clear at\t{enable_point}\n")
        for upper_wires, far, level, _, net, instance, pin, kind in sorted(choices):
            handle.write(f"enable point considered\t{instance}/{pin} on {net}, {kind}, level {level}"
                         f"{', wires above M4' if upper_wires else ''}{', beyond a hop' if far else ''}\n")
        handle.write(f"nets routed again\t{len(lose)}\n")
        handle.write(f"nets that gain a branch\t{len(gain)}\n")
        upper = sorted(net for net in touched if layers.get(net, set()) - LOWER)
        handle.write(f"touched nets with wires above M4\t{len(upper)}\t{' '.join(upper)}\n")
    print(f"eco2_plan: {len(plan_cells)} spare cells, {len(hops)} chain hops, {len(lose)} nets routed again, "
          f"{len(gain)} nets with a new branch, {len(upper)} touched nets with wires above M4")


if __name__ == "__main__":
    main()
