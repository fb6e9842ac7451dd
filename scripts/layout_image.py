#!/usr/bin/env python3
# Placed layout picture

import argparse
import re

import klayout.db as kdb
import klayout.lay as lay

STYLES = {
    "core": (0xf4f4f4, 0),
    "cell": (0x9ab8e0, 0),
    "flop": (0x2a5aa8, 0),
    "buffer": (0x40a060, 0),
    "macro": (0x606060, 0),
    "blockage": (0xd0a000, 5),
}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set flow\((\w+)\) \[list ?(.*)\]\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).split()
    return settings


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def kind_of(master):
    if master.startswith("fake"):
        return "macro"
    if master.startswith(("SDF", "ICG")):
        return "flop"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF as a PNG.")
    parser.add_argument("--settings", required=True, help="flow settings written by flow.mk")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()
    settings = read_settings(arguments.settings)
    sizes = read_sizes(settings["SC_LEF"] + settings["ADDITIONAL_LEFS"])

    text = open(arguments.def_file).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = kdb.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("rxe")
    layers = {kind: layout.layer(1000 + number, 0) for number, kind in enumerate(STYLES)}

    # Rows give the core
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        top.shapes(layers["core"]).insert(kdb.Box(int(x), int(y), int(x) + int(count) * int(step), int(y) + 270))

    # Components as boxes by kind
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = 0
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                                           components, re.M):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.Box(int(x), int(y), int(x) + round(width * scale), int(y) + round(height * scale))
        top.shapes(layers[kind_of(master)]).insert(box)
        placed += 1

    # Placement blockages
    if "\nBLOCKAGES" in text:
        blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for coordinates in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages):
            top.shapes(layers["blockage"]).insert(kdb.Box(*map(int, coordinates)))
    print(f"layout_image: {placed} placed components from {arguments.def_file}", flush=True)

    # Draw
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (color, pattern) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{1000 + list(STYLES).index(kind)}/0@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.output, arguments.width, height)
    print(f"layout_image: wrote {arguments.output} ({arguments.width} x {height})", flush=True)


if __name__ == "__main__":
    main()
