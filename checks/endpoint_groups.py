#!/usr/bin/env python3
"""Groups failing setup endpoints by class, unit and register, from the table of checks/endpoints.tcl."""
import argparse
import re
import sys

MACROS = ("fakeram_256x64", "fakeregfile_64x64")


def unit_of(name):
    return name.split(".")[0].lstrip("\\") if "." in name else "top"


def register_of(pin):
    # the register's name without bit and instance indices or the synthesis suffix
    cell = pin.rsplit("/", 1)[0].lstrip("\\")
    cell = re.sub(r"\$.*$", "", cell)
    cell = re.sub(r"\[\d+\]", "[*]", cell)
    cell = re.sub(r"_\d+_$", "", cell)
    return cell


def kind_of(pin, cell):
    if not cell:
        return "port"
    if cell.startswith(MACROS):
        return "sram"
    if cell.startswith("ICG"):
        return "gate"
    return "reg"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="tab-separated output of checks/endpoints.tcl")
    parser.add_argument("--depth", type=int, default=2, help="name levels that make a group")
    args = parser.parse_args()

    groups = {}
    lines = 0
    with open(args.table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"endpoint_groups: line {number} has {len(fields)} fields, not 7")
            slack, start, start_cell, end, end_cell, start_clock, end_clock = fields
            start_kind = kind_of(start, start_cell)
            end_kind = kind_of(end, end_cell)
            if start_kind == "port":
                path_class = "input"
            elif end_kind == "port":
                path_class = "output"
            elif end_kind == "sram":
                path_class = "to SRAM"
            elif start_kind == "sram":
                path_class = "from SRAM"
            elif end_kind == "gate":
                path_class = "gate enable"
            else:
                path_class = "internal"
            if end_kind == "port":
                where = re.sub(r"\[\d+\]", "[*]", end)
            else:
                where = ".".join(register_of(end).split(".")[: args.depth])
            origin = re.sub(r"\[\d+\]", "[*]", start) if start_kind == "port" else unit_of(start)
            key = (path_class, origin, where, f"{start_clock}>{end_clock}")
            count, worst = groups.get(key, (0, float("inf")))
            groups[key] = (count + 1, min(worst, float(slack)))
            lines += 1

    if lines == 0:
        print("no failing endpoint")
        return
    print(f"{'class':<12} {'from':<28} {'to':<44} {'clocks':<16} {'count':>6} {'worst ps':>9}")
    for key, (count, worst) in sorted(groups.items(), key=lambda item: item[1][1]):
        path_class, origin, where, clocks = key
        print(f"{path_class:<12} {origin:<28} {where:<44} {clocks:<16} {count:>6} {worst:>9.1f}")
    print(f"{lines} endpoints in {len(groups)} groups")


if __name__ == "__main__":
    main()
