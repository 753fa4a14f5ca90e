#!/usr/bin/env python3
# Wires and vias of two routed DEFs compared net by net and layer by layer: which layers an ECO changed, and
# on which nets. Writes one line a layer with the nets that differ there, and exits 1 on a layer that
# changed and is not allowed.
import argparse
import re
import sys
from collections import defaultdict


def via_layers(name, defined):
    # cut and metal layers of a via, from its name in the technology (VIA12) or the DEF's VIAS section
    if name in defined:
        return defined[name]
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        low, high = match.groups()
        return {f"M{low}", f"V{low}", f"M{high}"}
    return None


def read(path):
    # (section, net, layer) -> sorted list of the routing items that touch that layer
    items = defaultdict(list)
    defined = {}
    with open(path) as handle:
        text = handle.read()
    vias = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if vias:
        for entry in vias.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            layers = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)[0]) if "+ LAYERS" in entry \
                else set(re.findall(r"\+ RECT (\S+)", entry))
            defined[name.group(1)] = layers
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"\n{section} \d+ ;(.*?)\nEND {section}", text, re.S)
        if not body:
            continue
        for entry in body.group(1).split("\n    - ")[1:]:
            net = entry.split()[0]
            for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+", entry)[1:]:
                segment = " ".join(segment.split(";")[0].split())
                layer = segment.split()[0]
                touched = {layer}
                for word in re.findall(r"\)\s+(\S+)", segment):
                    if word in ("(",) or word.startswith("(") or word in ("+", "NEW", "RECT", "MASK"):
                        continue
                    found = via_layers(word, defined)
                    if found:
                        touched |= found
                for layer_name in touched:
                    items[(section, net, layer_name)].append(segment)
    return {key: sorted(value) for key, value in items.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--allowed", default="M1 M2 M3 M4 V1 V2 V3", help="layers that may change")
    args = parser.parse_args()

    start = read(args.start)
    final = read(args.final)
    if not start or not final:
        sys.exit("eco2_layers: a DEF has no routed nets")
    changed = defaultdict(set)
    for key in set(start) | set(final):
        if start.get(key) != final.get(key):
            section, net, layer = key
            changed[layer].add(net if section == "NETS" else f"{net} (special)")
    allowed = set(args.allowed.split())
    status = 0
    for layer in sorted(changed, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0)):
        nets = sorted(changed[layer])
        mark = "allowed" if layer in allowed else "NOT ALLOWED"
        print(f"LAYER {layer} {len(nets)} nets changed ({mark}): {' '.join(nets[:12])}{' ...' if len(nets) > 12 else ''}")
        if layer not in allowed:
            status = 1
    unchanged = sorted({layer for (_, _, layer) in start} - set(changed), key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0))
    print(f"FIGURE layers_changed {len(changed)} {' '.join(sorted(changed))}")
    print(f"FIGURE layers_unchanged {' '.join(unchanged)}")
    print(("PASS" if status == 0 else "FAIL") + f" eco layers: changes on {' '.join(sorted(changed)) or 'no layer'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
