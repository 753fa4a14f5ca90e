#!/usr/bin/env python3
# Picture of the spare cells that ECO 2 reconnects: cell outlines, the other spare cells, the reconnected
# spares, the wires of the nets that the ECO touches, and the other signal wires on M1 to M3 faint, over a
# window of the routed DEF.
import argparse
import glob
import re

import klayout.db as db
import klayout.lay as lay


def read_widths(lef_folder):
    sizes = {}
    for name in glob.glob(f"{lef_folder}/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{lef_folder}/fake*.lef"):
        with open(name) as handle:
            text = handle.read()
        for master, width, height in re.findall(r"MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[master] = (round(float(width) * 1000), round(float(height) * 1000))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--plan", required=True, help="plan of the ECO, whose tables name the spare cells used and the touched nets")
    parser.add_argument("--area", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = read_widths(args.lef)
    used = set()
    touched = set()
    table = None
    with open(args.plan) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if not words[0]:
                table = None
            elif words[0] in ("spare cell", "touched net"):
                table = words[0]
            elif table == "spare cell":
                used.add(words[0])
            elif table == "touched net":
                touched.add(words[0])
    if not used or not touched:
        raise SystemExit("eco2_picture: the plan names no spare cell or no touched net")
    x0, y0, x1, y1 = (round(value * 1000) for value in args.area)
    window = db.Box(x0, y0, x1, y1)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco2")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(
        ["cell", "spare", "used", "wire", "touched"], start=1)}

    section = None
    net = None
    with open(args.def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not place or words[2] not in sizes:
                    continue
                width, height = sizes[words[2]]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left, bottom = int(place.group(1)), int(place.group(2))
                box = db.Box(left, bottom, left + width, bottom + height)
                if not box.overlaps(window):
                    continue
                name = words[1].replace("\\[", "[").replace("\\]", "]")
                if name.startswith("FILLER") or name.startswith("TAP"):
                    continue
                kind = "used" if name in used else "spare" if name.startswith("spare_") else "cell"
                top.shapes(layers[kind]).insert(box.enlarged(-8, -8) if kind != "cell" else box)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\[", "[").replace("\\]", "]")
                for layer, body in re.findall(r"(?:ROUTED|NEW) (M\d)\b((?:[^N;]|N(?!EW))*)", line):
                    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body)
                    if len(points) < 2 or "RECT" in body:
                        continue
                    kind = "touched" if net in touched else "wire"
                    if kind == "wire" and layer not in ("M1", "M2", "M3"):
                        continue
                    previous = (int(points[0][0]), int(points[0][1]))
                    for px, py in points[1:]:
                        point = (previous[0] if px == "*" else int(px), previous[1] if py == "*" else int(py))
                        box = db.Box(min(previous[0], point[0]) - 9, min(previous[1], point[1]) - 9,
                                     max(previous[0], point[0]) + 9, max(previous[1], point[1]) + 9)
                        if box.overlaps(window):
                            top.shapes(layers[kind]).insert(box.enlarged(9, 9) if kind != "wire" else box)
                        previous = point

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    style = {
        "cell": (0xd9d9d9, 0x606060, 1),
        "spare": (0xc6e0b4, 0x70ad47, 0),
        "wire": (0xd0d0d0, 0xd0d0d0, 0),
        "touched": (0x2f75b5, 0x2f75b5, 0),
        "used": (0xff3030, 0xa00000, 0),
    }
    for kind in ["cell", "spare", "wire", "touched", "used"]:
        fill, frame, dither = style[kind]
        node = lay.LayerProperties()
        node.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(args.area[0], args.area[1], args.area[2], args.area[3]))
    width = 900
    height = round(width * (y1 - y0) / (x1 - x0))
    view.save_image(args.png, width, height)


if __name__ == "__main__":
    main()
