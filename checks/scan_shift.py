#!/usr/bin/env python3
import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOP = "scan_shift_tb"
MIN_COMPARED = 32


class CheckError(Exception):
    pass


# netlist reading
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def net_name(tokens, position):
    token = tokens[position]
    name = token[1:] if token.startswith("\\") else token
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return f"{name}[{tokens[position + 2]}]", position + 4
    return name, position + 1


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise CheckError(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    ports = {}
    instances = {}
    aliases = {}
    for statement in body.split(";")[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout"):
            width = 1
            if tokens[1] == "[":
                width = int(tokens[2]) - int(tokens[4]) + 1
                names = tokens[6:]
            else:
                names = tokens[1:]
            for name in names:
                if name != ",":
                    ports[name.lstrip("\\")] = (keyword, width)
        elif keyword in ("wire", "reg", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            target, position = net_name(tokens, 1)
            if tokens[position] == "=" and len(tokens) > position + 1:
                source, _ = net_name(tokens, position + 1)
                aliases[target] = source
        else:
            cell = keyword
            name = tokens[1].lstrip("\\")
            pins = {}
            position = 3
            while position < len(tokens):
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = None
                    elif tokens[position] == "{":
                        depth = 0
                        while True:
                            depth += {"{": 1, "}": -1}.get(tokens[position], 0)
                            position += 1
                            if depth == 0:
                                break
                        pins[pin] = None
                    else:
                        pins[pin], position = net_name(tokens, position)
                else:
                    position += 1
            instances[name] = (cell, pins)
    return ports, instances, aliases


# cell models
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.M | re.S)


def module_outputs(header, body):
    outputs = set(re.findall(r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header))
    for names in re.findall(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        outputs.update(name.strip() for name in names.split(","))
    return outputs


def write_cells(flow_home, project_models, used_cells, instances, out_path):
    kit_modules = {}
    primitives = {}
    for file_name in KIT_FILES:
        path = Path(flow_home) / KIT_MODELS / file_name
        if not path.is_file():
            raise CheckError(f"no cell models at {path}")
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            kit_modules[match.group(1)] = (match.group(0), module_outputs(match.group(2), match.group(3)))

    outputs = {}
    for path in project_models:
        for match in MODULE.finditer(Path(path).read_text()):
            outputs[match.group(1)] = module_outputs(match.group(2), match.group(3))

    # the kit models only the RVT cells, so each other threshold gets a renamed copy
    texts = []
    missing = []
    for cell in sorted(used_cells):
        if cell in outputs:
            continue
        suffix = CELL_SUFFIX.match(cell)
        kit_name = f"{suffix.group(1)}_ASAP7_75t_R" if suffix else None
        if kit_name in kit_modules:
            text, cell_outputs = kit_modules[kit_name]
            texts.append("`celldefine\n" + text.replace(kit_name, cell, 1) + "\n`endcelldefine\n")
            outputs[cell] = cell_outputs
        elif PHYSICAL_CELL.match(cell) and all(not pins for kind, pins in instances.values() if kind == cell):
            texts.append(f"module {cell};\nendmodule\n")
            outputs[cell] = set()
        else:
            missing.append(cell)
    if missing:
        raise CheckError(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")

    with open(out_path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.writelines(text + "\n" for text in primitives.values())
        out.writelines(texts)
    return outputs


# chain structure
def trace_chain(index, ports, instances, aliases, drivers):
    head = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    flops = []
    inverting_flops = 0
    inverters = 0
    latches = []
    seen = set()
    while True:
        net = aliases.get(net, net)
        if net == head:
            break
        if ports.get(net.split("[")[0], ("",))[0] == "input":
            return flops[::-1], None, inverters, latches, f"reaches port {net}"
        driver = drivers.get(net)
        if driver is None:
            return flops[::-1], None, inverters, latches, f"net {net} has no driver"
        name, pin = driver
        if name in seen:
            return flops[::-1], None, inverters, latches, f"loops at {name}"
        seen.add(name)
        cell, pins = instances[name]
        base = CELL_SUFFIX.match(cell).group(1) if CELL_SUFFIX.match(cell) else cell
        if "SI" in pins:
            flops.append(name)
            inverting_flops += pin == "QN"
            net = pins["SI"]
        elif re.match(r"^(BUF|HB)", base):
            net = pins.get("A")
        elif base.startswith("INV"):
            inverters += 1
            net = pins.get("A")
        elif re.match(r"^(DLL|DHL)", base):
            latches.append(name)
            net = pins.get("D")
        else:
            return flops[::-1], None, inverters, latches, f"stops at {name} ({cell})"
        if net is None:
            return flops[::-1], None, inverters, latches, f"{name} has an open input"
    return flops[::-1], inverting_flops + inverters, inverters, latches, None


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "chain":
            chains.setdefault(int(fields[1]), []).append(fields[2].replace("\\", ""))
        elif len(fields) == 4 and fields[0] == "chain" and fields[2] == "lockup":
            chains.setdefault(int(fields[1]), [])
    return chains


# testbench
def write_bench(path, ports, chain_count, cycles, pattern_path):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("clk", "cfg_clk"):
            value = "tester_clock"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("rst_n", "cfg_rst_n"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    joined = ",\n".join(connections)
    Path(path).write_text(f"""`timescale 1ns/1ps

module {TOP};

  localparam int CYCLES = {cycles};

  // both clocks from one tester edge, 100 MHz
  logic tester_clock = 1'b0;
  always #5 tester_clock = !tester_clock;

  logic [{chain_count - 1}:0] pattern [0:CYCLES - 1];
  logic [{chain_count - 1}:0] scan_in = '0;
  wire [{chain_count - 1}:0] scan_out;

  hoc dut (
{joined}
  );

  // scan_out is read and scan_in changed on the falling edge, half a period from either capture
  initial begin
    $readmemb("{pattern_path}", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge tester_clock);
      $display("scan_shift %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("scan_shift end");
    $finish;
  end

endmodule
""")


# simulation
def simulate(command, log_path, timeout):
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"simulation stopped after the {timeout} s time-out, log {log_path}")
    elapsed = time.monotonic() - started
    if status != 0:
        raise CheckError(f"simulation exited with {status}, log {log_path}")
    return elapsed


def read_outputs(log_path, chain_count, cycles):
    samples = {}
    ended = False
    line_format = re.compile(rf"^scan_shift (\d+) ([01xzXZ]{{{chain_count}}})$")
    for line in Path(log_path).read_text(errors="replace").splitlines():
        match = line_format.match(line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2).lower()
        elif line.strip() == "scan_shift end":
            ended = True
    if not ended or sorted(samples) != list(range(cycles)):
        raise CheckError(f"simulation output not understood: {len(samples)} of {cycles} samples, "
                         f"{'with' if ended else 'without'} the end line, log {log_path}")
    # bit i of the printed vector is its (chain_count - 1 - i)th character
    return [[samples[cycle][chain_count - 1 - chain] for cycle in range(cycles)] for chain in range(chain_count)]


def measure(inputs, outputs):
    cycles = len(outputs)
    for latency in range(0, cycles - MIN_COMPARED + 1):
        for inverted in (False, True):
            if all(outputs[cycle] == str(int(inputs[cycle - latency]) ^ inverted) for cycle in range(latency, cycles)):
                return latency, inverted
    return None, None


def differences(inputs, outputs, latency, inverted):
    wrong = [cycle for cycle in range(latency, len(outputs))
             if outputs[cycle] != str(int(inputs[cycle - latency]) ^ inverted)]
    return len(wrong), len(outputs) - latency, wrong[0] if wrong else None


def polarity(inverted):
    return "inverted" if inverted else "true"


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a netlist with scan chains")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain report of the flow, compared with the netlist")
    parser.add_argument("--models", nargs="*", default=[], help="project models of macros and clock gates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="hoc")
    parser.add_argument("--margin", type=int, default=128, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command that runs the bench")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulator command after --")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    # structure
    if not Path(args.netlist).is_file():
        raise CheckError(f"no netlist at {args.netlist}")
    ports, instances, aliases = read_netlist(args.netlist, args.top)
    if "scan_in" not in ports or "scan_out" not in ports or "scan_en" not in ports:
        raise CheckError("the netlist has no scan_in, scan_out or scan_en port")
    chain_count = ports["scan_out"][1]

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    used_cells = {cell for cell, _ in instances.values()}
    outputs = write_cells(flow_home, args.models, used_cells, instances, out / "cells.v")
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and pin in outputs.get(cell, ()):
                drivers[net] = (name, pin)

    report = read_report(args.chains) if args.chains else None
    if args.chains and len(report) != chain_count:
        failures.append(f"the chain report lists {len(report)} chains, the netlist has {chain_count}")

    chains = []
    on_chains = set()
    for index in range(chain_count):
        flops, inversions, inverters, latches, broken = trace_chain(index, ports, instances, aliases, drivers)
        problems = [f"chain {index} {broken}"] if broken else []
        expected = len(flops)
        if report is not None:
            listed = report.get(index, [])
            if broken:
                expected = len(listed)
            elif flops != listed:
                position = next((k for k, pair in enumerate(zip(flops, listed)) if pair[0] != pair[1]),
                                min(len(flops), len(listed)))
                problems.append(f"chain {index} differs from the chain report at flop {position} "
                                f"({len(flops)} in the netlist, {len(listed)} in the report)")
        if not broken:
            on_chains.update(flops)
        chains.append({"index": index, "length": expected, "inverted": None if broken else inversions % 2 == 1,
                       "inverters": inverters, "latches": len(latches), "problems": problems})
        failures.extend(problems)

    scan_flops = sum(1 for cell, pins in instances.values() if "SI" in pins)
    if scan_flops != len(on_chains):
        failures.append(f"{scan_flops - len(on_chains)} of {scan_flops} scan flops are on no complete chain")

    # pattern and bench
    cycles = max(chain["length"] for chain in chains) + args.margin
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chain_count)]
    pattern_path = (out / "pattern.mem").resolve()
    with open(pattern_path, "w") as mem:
        for cycle in range(cycles):
            mem.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")
    write_bench(out / f"{TOP}.sv", ports, chain_count, cycles, pattern_path)
    sources = [out / "cells.v", *args.models, args.netlist, out / f"{TOP}.sv"]
    (out / "sources.f").write_text("".join(f"{source}\n" for source in sources))

    print(f"scan: {args.netlist}, {len(instances)} instances, {scan_flops} scan flops, "
          f"{chain_count} chains, {cycles} shift cycles")
    elapsed = simulate(command, out / "simulation.log", args.timeout)
    samples = read_outputs(out / "simulation.log", chain_count, cycles)

    # verdict
    rows = []
    for chain in chains:
        index = chain["index"]
        measured, inverted = measure(pattern[index], samples[index])
        expected_polarity = "unknown" if chain["inverted"] is None else polarity(chain["inverted"])
        passed = (not chain["problems"] and measured == chain["length"] and inverted == chain["inverted"])
        if measured is None:
            wrong, compared, first = differences(pattern[index], samples[index], chain["length"],
                                                 bool(chain["inverted"]))
            found = f"none ({wrong} of {compared} bits differ from cycle {first})"
        else:
            found = f"{measured} {polarity(inverted)}"
        if not passed:
            failures.append(f"chain {index}: expected {chain['length']} {expected_polarity}, measured {found}")
        rows.append((index, chain["length"], chain["inverters"], chain["latches"], expected_polarity, found,
                     "pass" if passed else "FAIL"))

    # polarity counts the inverting flops and the inverters between them
    lines = [f"{'chain':>5}  {'flops':>5}  {'inverters':>9}  {'latches':>7}  {'polarity':<8}  {'measured':<40}  result"]
    lines += [f"{row[0]:>5}  {row[1]:>5}  {row[2]:>9}  {row[3]:>7}  {row[4]:<8}  {row[5]:<40}  {row[6]}"
              for row in rows]
    lines += failures
    lines.append(f"simulation {elapsed:.0f} s")
    lines.append(f"SCAN {'FAIL' if failures else 'PASS'}: {sum(row[-1] == 'pass' for row in rows)} of "
                 f"{chain_count} chains shift")
    (out / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"SCAN FAIL: {error}")
        sys.exit(1)
