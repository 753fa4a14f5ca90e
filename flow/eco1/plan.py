#!/usr/bin/env python3
# ECO 1 plan on the routed database of release 1.1: finds the points of the change in its netlist by
# function, chooses the depth nets by slack, and places each new gate on the nearest free sites whose
# routing shapes leave them clear. Writes the edit as plain router commands, and a plan of the cells and
# nets that the edit adds and touches.
import argparse
import glob
import gzip
import itertools
import os
import re
import sys

ROW_HEIGHT = 270
SITE_WIDTH = 54
# signal shapes kept this far from a new cell's outline, in database units (one M2 spacing)
CLEARANCE = 18
SEARCH_ROWS = 40
SEARCH_X = 30000

CELLS = {
    "or5": "OR5x1_ASAP7_75t_L",
    "or4": "OR4x1_ASAP7_75t_L",
    "and2": "AND2x2_ASAP7_75t_L",
    "and2_fast": "AND2x2_ASAP7_75t_SL",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "oa21": "OA21x2_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
}


def fail(message):
    sys.exit(f"eco1_plan: {message}")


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
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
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
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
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
            connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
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
                net = net.lstrip("\\")
                if pins.get(pin, (None, None))[0] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, instance, pin):
        return self.instances[instance][1][pin].lstrip("\\")

    def combinational(self, instance):
        master = self.instances[instance][0]
        return master in self.cells and not self.cells[master][1]

    def inputs(self, instance):
        master, connections = self.instances[instance]
        pins = self.cells[master][0]
        return {pin: net.lstrip("\\") for pin, net in connections.items() if pins.get(pin, (None,))[0] == "input"}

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

    def cone(self, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.driver and self.combinational(self.driver[current][0]):
                stack.extend(self.inputs(self.driver[current][0]).values())
        return seen

    def evaluate(self, net, values, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        instance, pin = self.driver[net]
        master = self.instances[instance][0]
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = python_function(self.cells[master][0][pin][1])
        inputs = {name: self.evaluate(source, values, memo) for name, source in self.inputs(instance).items()}
        memo[net] = bool(eval(self.functions[key], {}, inputs))
        return memo[net]

    def register(self, pattern):
        found = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail(f"{len(found)} instances match {pattern}, not one")
        master = self.instances[found[0]][0]
        if not self.cells.get(master, ({}, False))[1]:
            fail(f"{found[0]} ({master}) is not a register")
        return found[0]

    def register_value(self, pattern):
        # scan flops have QN alone, so the register's value is the complement of that net
        name = self.register(pattern)
        return name, self.net(name, "QN")


def matches(netlist, net, variables, function):
    # True if net equals function over every assignment, False if it equals its complement, else None
    same = True
    opposite = True
    for bits in itertools.product([False, True], repeat=len(variables)):
        values = dict(zip(variables, bits))
        got = netlist.evaluate(net, values, {})
        want = function(values)
        same = same and got == want
        opposite = opposite and got != want
        if not same and not opposite:
            return None
    return True if same else (False if opposite else None)


# points of the change
def find_points(netlist):
    points = {}

    # in-band register and its D cell, (A1 + A2) B
    band, _ = netlist.register_value(r"loader\.convert_in_band\$\S*")
    band_d = netlist.net(band, "D")
    gate, pin = netlist.driver[band_d]
    master = netlist.instances[gate][0]
    if netlist.cells[master][0][pin][1] != "(A1 * B) + (A2 * B)":
        fail(f"the in-band register's D comes from {gate} ({master}), not an OA21")
    points["band"] = band
    points["band_gate"] = gate
    points["band_a1"] = netlist.net(gate, "A1")
    points["band_a2"] = netlist.net(gate, "A2")

    # depth bits: the read mux of the four buffer entries, each at either polarity
    pointer = [netlist.register_value(rf"loader\.buffer_read_pointer\[{bit}\]\S*")[1] for bit in range(2)]
    cone = netlist.cone(band_d)
    depth = {}
    for bit in range(16):
        entries = [netlist.register_value(rf"loader\.buffer_entry\[{entry}\]\.data\[{bit + 8}\]\S*")[1]
                   for entry in range(4)]
        variables = pointer + entries

        def mux(values):
            select = (not values[pointer[0]]) + 2 * (not values[pointer[1]])
            return not values[entries[select]]

        candidates = []
        for net in sorted(cone):
            if net not in netlist.driver or not netlist.combinational(netlist.driver[net][0]):
                continue
            support = netlist.support(net, 8)
            if support != set(variables):
                continue
            polarity = matches(netlist, net, variables, mux)
            if polarity is not None:
                candidates.append((net, polarity))
        if not any(polarity for _, polarity in candidates):
            fail(f"no net of the in-band cone carries depth bit {bit} at true polarity")
        depth[bit] = [net for net, polarity in candidates if polarity]
    points["depth"] = depth

    # ID read: address zero decoded, and a read pending
    address = [netlist.register_value(rf"regs\.read_address\[{bit}\]\S*")[1] for bit in range(14)]
    held = netlist.register_value(r"regs\.read_address_held\S*")[1]
    valid = netlist.register_value(r"regs\.axil_rvalid\S*")[1]
    waiting = netlist.register_value(r"regs\.read_waiting\S*")[1]
    data = {bit: netlist.register(rf"regs\.axil_rdata\[{bit}\]\S*") for bit in range(2)}
    read_cone = netlist.cone(netlist.net(data[0], "D"))
    zero_address = None
    not_pending = None
    for net in sorted(read_cone):
        if net not in netlist.driver or not netlist.combinational(netlist.driver[net][0]):
            continue
        support = netlist.support(net, 16)
        if support == set(address) and zero_address is None:
            if matches(netlist, net, address, lambda values: all(values[bit] for bit in address)) is False:
                zero_address = net
        if support == {held, valid, waiting} and not_pending is None:
            pending = matches(netlist, net, [held, valid, waiting],
                              lambda values: (not values[held]) and values[valid] and values[waiting])
            if pending is False:
                not_pending = net
    if zero_address is None or not_pending is None:
        fail("the ID read cone has no complement of the address-zero decode or of a pending read")
    points["id_other_address"] = zero_address
    points["id_not_pending"] = not_pending
    points["id_data"] = data
    points["id_d"] = {bit: netlist.net(data[bit], "D") for bit in range(2)}
    return points


# placed design: components, rows and the signal shapes on M1, V1 and M2
def read_def(path):
    components = {}
    rows = []
    shapes = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place:
                    components[words[1].replace("\\[", "[").replace("\\]", "]")] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                for layer, body in re.findall(r"(?:ROUTED|NEW) (M1|M2|M3)\b((?:[^N;]|N(?!EW))*)", line):
                    points = [tuple(value for value in point.split()) for point in re.findall(r"\(([^)]*)\)", body)]
                    rect = re.search(r"RECT \(([^)]*)\)", body)
                    via = re.search(r"\)\s+(VIA\w+)", body)
                    start = points[0]
                    x, y = int(start[0]), int(start[1])
                    boxes = []
                    if rect:
                        left, bottom, right, top = (int(value) for value in rect.group(1).split())
                        boxes.append((layer, x + left, y + bottom, x + right, y + top))
                    elif via:
                        name = via.group(1)
                        lower = {"VIA12": "M1", "VIA23": "M2"}.get(name[:5])
                        upper = {"VIA12": "M2", "VIA23": "M3"}.get(name[:5])
                        for via_layer in (lower, upper, "V1" if name.startswith("VIA12") else None):
                            if via_layer:
                                boxes.append((via_layer, x - 27, y - 27, x + 27, y + 27))
                    if len(points) > 1 and not rect:
                        previous = (x, y)
                        for point in points[1:]:
                            px = previous[0] if point[0] == "*" else int(point[0])
                            py = previous[1] if point[1] == "*" else int(point[1])
                            boxes.append((layer, min(previous[0], px) - 9, min(previous[1], py) - 9,
                                          max(previous[0], px) + 9, max(previous[1], py) + 9))
                            previous = (px, py)
                    for box in boxes:
                        if box[0] in ("M1", "V1", "M2"):
                            row = (box[2] // ROW_HEIGHT, box[4] // ROW_HEIGHT)
                            for index in range(row[0], row[1] + 1):
                                shapes.setdefault(index, []).append((box, net))
    return components, rows, shapes


def read_widths(lef_folder):
    widths = {}
    for name in glob.glob(f"{lef_folder}/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{lef_folder}/fake*.lef"):
        with open(name) as handle:
            text = handle.read()
        for master, width in re.findall(r"MACRO (\S+)\s.*?SIZE ([\d.]+) BY", text, re.S):
            widths[master] = round(float(width) * 1000)
    return widths


class Sites:
    def __init__(self, components, rows, shapes, widths):
        self.shapes = shapes
        self.rows = [(x, y, orient, count) for x, y, orient, count, _ in rows]
        row_heights = {y for _, y, _, _ in self.rows}
        self.occupants = {}
        for name, (master, x, y, orient) in components.items():
            if y in row_heights:
                width = widths.get(master)
                if width is None:
                    continue
                self.occupants.setdefault(y, []).append((x, x + width, name, master))
        for y in self.occupants:
            self.occupants[y].sort()
        self.taken = []

    def fillers_under(self, y, left, right):
        # the fillers that cover [left, right) alone, or None if anything else is there
        covered = []
        for start, end, name, master in self.occupants.get(y, []):
            if end <= left or start >= right:
                continue
            if not name.startswith("FILLER_"):
                return None
            covered.append((start, end, name))
        total = sum(min(end, right) - max(start, left) for start, end, _ in covered)
        return covered if total == right - left else None

    def clear(self, y, left, right):
        row = y // ROW_HEIGHT
        for index in (row,):
            for (layer, x0, y0, x1, y1), _ in self.shapes.get(index, []):
                if x1 <= left - CLEARANCE or x0 >= right + CLEARANCE:
                    continue
                if y1 <= y + CLEARANCE or y0 >= y + ROW_HEIGHT - CLEARANCE:
                    continue
                return False
        for ty, tleft, tright in self.taken:
            if ty == y and tleft < right and tright > left:
                return False
        return True

    def place(self, target, width):
        best = None
        tx, ty = target
        for row_x, y, orient, count in self.rows:
            if abs(y - ty) > SEARCH_ROWS * ROW_HEIGHT:
                continue
            first = max(row_x, (tx - SEARCH_X - row_x) // SITE_WIDTH * SITE_WIDTH + row_x)
            last = min(row_x + count * SITE_WIDTH - width, tx + SEARCH_X)
            for left in range(first, last + 1, SITE_WIDTH):
                distance = abs(left + width // 2 - tx) + abs(y + ROW_HEIGHT // 2 - ty)
                if best is not None and distance >= best[0]:
                    continue
                fillers = self.fillers_under(y, left, left + width)
                if fillers is None or not self.clear(y, left, left + width):
                    continue
                # each micron of filler taken out beyond the cell counts as a micron of distance
                spare = sum(end - start for start, end, _ in fillers) - width
                cost = distance + spare
                if best is not None and cost >= best[0]:
                    continue
                best = (cost, left, y, orient, fillers)
        if best is None:
            fail(f"no clear site within reach of {target}")
        _, left, y, orient, fillers = best
        self.taken.append((y, left, left + width))
        return left, y, orient, fillers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slack", required=True, help="slack of each candidate net, from slack.tcl")
    parser.add_argument("--points", help="write the candidate nets, for slack.tcl, and stop")
    parser.add_argument("--edit", help="router commands of the edit")
    parser.add_argument("--plan", help="cells and nets that the edit adds and touches")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    liberty = read_liberty(f"{flow_home}/platforms/asap7/lib/NLDM")
    netlist = Netlist(args.netlist, liberty)
    points = find_points(netlist)

    if args.points:
        with open(args.points, "w") as handle:
            for bit, nets in points["depth"].items():
                for net in nets:
                    handle.write(f"depth {bit} {net}\n")
            for pin in ("A1", "A2"):
                handle.write(f"band {pin} {points['band_' + pin.lower()]}\n")
        return

    slack = {}
    with open(args.slack) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "slack":
                slack[words[1]] = float(words[2])
    depth = {}
    for bit, nets in points["depth"].items():
        missing = [net for net in nets if net not in slack]
        if missing:
            fail(f"no slack for {' '.join(missing)}")
        depth[bit] = max(nets, key=lambda net: (slack[net], net))

    components, rows, shapes = read_def(args.def_file)
    widths = read_widths(f"{flow_home}/platforms/asap7/lef")
    sites = Sites(components, rows, shapes, widths)

    def centre(instance):
        master, x, y, _ = components[instance]
        return (x + widths[master] // 2, y + ROW_HEIGHT // 2)

    def driver_centre(net):
        return centre(netlist.driver[net][0])

    def mean(places):
        return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))

    cells = []
    nets = {}

    def add(name, kind, target, pins):
        width = widths[CELLS[kind]]
        left, y, orient, fillers = sites.place(target, width)
        cells.append((name, CELLS[kind], left, y, orient, fillers, pins))
        return (left + width // 2, y + ROW_HEIGHT // 2)

    # depth not zero: three OR5 over the bits in order of their drivers' x, and an OR4 of those and the last
    band_place = centre(points["band_gate"])
    order = sorted(depth, key=lambda bit: (driver_centre(depth[bit]), bit))
    groups = [order[0:5], order[5:10], order[10:15]]
    last = order[15]
    or_places = []
    for index, group in enumerate(groups):
        name = f"eco1_depth_or_{index}"
        place = add(name, "or5", mean([driver_centre(depth[bit]) for bit in group]),
                    dict(zip("ABCDE", [depth[bit] for bit in group]), Y=f"{name}_out"))
        or_places.append(place)
    any_place = add("eco1_depth_any", "or4", mean(or_places + [driver_centre(depth[last]), band_place]),
                    {"A": "eco1_depth_or_0_out", "B": "eco1_depth_or_1_out", "C": "eco1_depth_or_2_out",
                     "D": depth[last], "Y": "eco1_depth_any_out"})

    # In band only with depth not zero: both A inputs of the OA21 are gated, so (A1 + A2) B takes the term.
    # The gate on the input with less slack is the SLVT one.
    for pin in ("A1", "A2"):
        if points[f"band_{pin.lower()}"] not in slack:
            fail(f"no slack for the net on {points['band_gate']}/{pin}")
    late = min(("A1", "A2"), key=lambda pin: slack[points[f"band_{pin.lower()}"]])
    for pin in ("A1", "A2"):
        source = points[f"band_{pin.lower()}"]
        name = f"eco1_band_{pin.lower()}"
        add(name, "and2_fast" if pin == late else "and2", mean([band_place, driver_centre(source), any_place]),
            {"A": source, "B": "eco1_depth_any_out", "Y": f"{name}_out"})
        nets.setdefault("moved", []).append((points["band_gate"], pin, source, f"{name}_out"))

    # ID bits 1:0 swap on a read of address zero
    other = points["id_other_address"]
    not_pending = points["id_not_pending"]
    data = points["id_data"]
    old = points["id_d"]
    read_place = add("eco1_id_read", "nor2", mean([driver_centre(other), driver_centre(not_pending), centre(data[1])]),
                     {"A": other, "B": not_pending, "Y": "eco1_id_read_out"})
    add("eco1_id_bit_0", "oa21", mean([driver_centre(other), driver_centre(old[0]), centre(data[0])]),
        {"A1": other, "A2": not_pending, "B": old[0], "Y": "eco1_id_bit_0_out"})
    add("eco1_id_bit_1", "ao21", mean([read_place, driver_centre(old[0]), driver_centre(old[1]), centre(data[1])]),
        {"A1": "eco1_id_read_out", "A2": old[0], "B": old[1], "Y": "eco1_id_bit_1_out"})
    for bit in range(2):
        nets["moved"].append((data[bit], "D", old[bit], f"eco1_id_bit_{bit}_out"))

    # nets: new ones, old ones that lose a pin (routed again), old ones that only gain a pin
    # each new gate drives a net of its own name and _out, since a netlist can't give a cell and a wire one name
    new = sorted(pins["Y"] for *_, pins in cells)
    lose = sorted({source for _, _, source, _ in nets["moved"]})
    gain = sorted({net for *_, pins in cells for pin, net in pins.items()
                   if pin != "Y" and net not in new and net not in lose})
    fillers = sorted({name for *_, removed, _ in cells for _, _, name in removed})

    orientation = {"N": "R0", "FS": "MX"}

    def database_name(instance):
        return instance.replace("[", "\\[").replace("]", "\\]")

    with open(args.edit, "w") as handle:
        handle.write("# generated by flow/eco1/plan.py from the routed database of release 1.1; do not edit\n")
        handle.write("set block [ord::get_db_block]\n")
        handle.write("set db [ord::get_db]\n\n")
        handle.write("# fillers under the new gates\n")
        for name in fillers:
            handle.write(f"odb::dbInst_destroy [$block findInst {{{name}}}]\n")
        handle.write("\n# new gates, placed\n")
        for name, master, left, y, orient, _, _ in cells:
            handle.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {name}]\n")
            handle.write(f"$inst setOrient {orientation[orient]}\n")
            handle.write(f"$inst setLocation {left} {y}\n")
            handle.write("$inst setPlacementStatus PLACED\n")
        handle.write("\n# new nets\n")
        for name in new:
            handle.write(f"odb::dbNet_create $block {name}\n")
        handle.write("\n# pins that move to a new net\n")
        for instance, pin, source, target in nets["moved"]:
            handle.write(f"[[$block findInst {{{database_name(instance)}}}] findITerm {pin}] disconnect\n")
            handle.write(f"[[$block findInst {{{database_name(instance)}}}] findITerm {pin}] connect "
                         f"[$block findNet {{{target}}}]\n")
        handle.write("\n# pins of the new gates\n")
        for name, _, _, _, _, _, pins in cells:
            for pin, net in pins.items():
                handle.write(f"[[$block findInst {name}] findITerm {pin}] connect [$block findNet {{{net}}}]\n")
        handle.write("\n# nets routed again in whole, and nets that only gain a pin\n")
        handle.write(f"set eco_new_cells {{{' '.join(name for name, *_ in cells)}}}\n")
        handle.write(f"set eco_new_nets {{{' '.join(new)}}}\n")
        handle.write(f"set eco_lost_pin_nets {{{' '.join(lose)}}}\n")
        handle.write(f"set eco_gained_pin_nets {{{' '.join(gain)}}}\n")
        handle.write(f"set eco_removed_fillers {{{' '.join(fillers)}}}\n")

    with open(args.plan, "w") as handle:
        handle.write("cell\tmaster\tx_um\ty_um\torient\tfillers removed\tpins\n")
        for name, master, left, y, orient, removed, pins in cells:
            joined = " ".join(f"{pin}={net}" for pin, net in pins.items())
            handle.write(f"{name}\t{master}\t{left / 1000:.3f}\t{y / 1000:.3f}\t{orient}\t"
                         f"{' '.join(name for _, _, name in removed)}\t{joined}\n")
        handle.write(f"\ndepth bits\t{' '.join(f'{bit}={depth[bit]}' for bit in sorted(depth))}\n")
        handle.write(f"in-band register\t{points['band']}, D cell {points['band_gate']}\n")
        handle.write(f"address-zero complement\t{other}\nread-pending complement\t{not_pending}\n")
        handle.write(f"cells added\t{len(cells)}\n")
        handle.write(f"fillers removed\t{len(fillers)}\n")
        handle.write(f"new nets\t{len(new)}\t{' '.join(new)}\n")
        handle.write(f"nets that lose a pin\t{len(lose)}\t{' '.join(lose)}\n")
        handle.write(f"nets that gain a pin\t{len(gain)}\t{' '.join(gain)}\n")
    print(f"eco1_plan: {len(cells)} cells, {len(fillers)} fillers removed, {len(new)} new nets, "
          f"{len(lose)} nets routed again, {len(gain)} nets with a new pin")


if __name__ == "__main__":
    main()
