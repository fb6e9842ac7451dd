#!/usr/bin/env python3
# Metal stack of the GDS

import argparse
import os
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

NAME = "no_upper_metal"
KEPT = [f"M{n}" for n in range(1, 8)]
# Every layer above M7 is barred. V7 joins M7 to M8, V8 joins M8 to M9 and V9 joins M9 to the pad layer.
BARRED = ["V7", "M8", "V8", "M9", "V9"]


def fail(reason):
    print(f"FAIL {NAME}: {reason}", flush=True)
    sys.exit(1)


def default_map():
    home = os.environ.get("FLOW_HOME", "")
    found = sorted(pathlib.Path(home, "platforms", "asap7", "KLayout").glob("*.lyt")) if home else []
    return str(found[0]) if found else ""


# Read layer names and numbers from a KLayout .lyt or a Cadence .layermap
def read_map(path):
    numbers = {}
    connections = []
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the layer map {path!r} ({error.strerror})")
    if path.endswith(".lyt"):
        try:
            root = ElementTree.fromstring(text)
        except ElementTree.ParseError as error:
            fail(f"cannot parse the layer map {path}: {error}")
        for element in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
                numbers.setdefault(name.split(".")[0], set()).add((int(layer), int(datatype)))
        for element in root.iter("connection"):
            connections.append((element.text or "").split(","))
    else:
        for number, line in enumerate(text.splitlines(), 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 4 or not fields[2].isdigit() or not fields[3].isdigit():
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            numbers.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
    missing = [name for name in KEPT + BARRED if name not in numbers]
    if missing:
        fail(f"the layer map {path} does not name {', '.join(missing)}")
    return numbers, connections


def main():
    parser = argparse.ArgumentParser(description="Fail on any GDS shape above M7.")
    parser.add_argument("gds")
    parser.add_argument("--map", default=default_map(), help="layer map, .lyt or .layermap (default: the platform's .lyt)")
    arguments = parser.parse_args()

    if not arguments.map:
        fail("no layer map given and none found under $FLOW_HOME/platforms/asap7/KLayout")
    print(f"{NAME}: layer map {arguments.map}", flush=True)
    numbers, connections = read_map(arguments.map)
    for connection in connections:
        if len(connection) == 3 and connection[1] in BARRED:
            print(f"{NAME}: {connection[1]} joins {connection[0]} and {connection[2]}", flush=True)

    # Bar whole layer numbers, so that pin and label datatypes count too
    barred = {layer for name in BARRED for layer, _ in numbers[name]}
    kept = {name: {layer for layer, _ in numbers[name]} for name in KEPT}
    shared = [name for name, layers in kept.items() if layers & barred]
    if shared:
        fail(f"the layer map gives {', '.join(shared)} a number of a barred layer")
    names = {}
    for name in KEPT + BARRED:
        for layer, _ in numbers[name]:
            names[layer] = name

    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout module is missing (run with $PYTHON_EXE)")
    if not os.path.isfile(arguments.gds):
        fail(f"cannot read {arguments.gds}")
    print(f"{NAME}: reading {arguments.gds}", flush=True)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    if not tops:
        fail(f"{arguments.gds} has no cells")
    print(f"{NAME}: top cell {', '.join(tops)}, {layout.cells()} cells", flush=True)

    # Count how often each cell is placed in the flat layout
    placed = {index: 0 for index in range(layout.cells())}
    for index in layout.each_top_cell():
        placed[index] = 1
    for index in layout.each_cell_top_down():
        if not placed[index]:
            continue
        for instance in layout.cell(index).each_inst():
            placed[instance.cell_index] += placed[index] * instance.size()

    # Count shapes by layer, flat, and list cells that draw on barred layers
    flat = {name: 0 for name in KEPT + BARRED}
    offenders = {}
    for info in layout.layer_infos():
        layer = layout.layer(info)
        name = names.get(info.layer)
        for cell in layout.each_cell():
            count = cell.shapes(layer).size()
            if not count:
                continue
            if name:
                flat[name] += count * placed[cell.cell_index()]
            if info.layer in barred:
                offenders.setdefault(f"{name} {info.layer}/{info.datatype}", []).append(f"{cell.name} ({count})")

    print(f"{NAME}: shapes per layer in the flat layout (all datatypes)", flush=True)
    for name in KEPT + BARRED:
        layers = "/".join(str(layer) for layer in sorted({layer for layer, _ in numbers[name]}))
        status = "barred" if name in BARRED else ""
        print(f"  {name:<4} {layers:>4}  {flat[name]:>12}  {status}", flush=True)

    if offenders:
        for layer, cells in offenders.items():
            print(f"  {layer}: {', '.join(cells[:8])}{' ...' if len(cells) > 8 else ''}", flush=True)
        layers = [name for name in BARRED if any(key.split()[0] == name for key in offenders)]
        cells = len({cell.split()[0] for cells in offenders.values() for cell in cells})
        fail(f"shapes on {', '.join(layers)} in {cells} cell{'s' if cells > 1 else ''}")
    if not sum(flat[name] for name in KEPT):
        fail("no shape on M1 to M7, which is not a routed block")
    print(f"PASS {NAME}", flush=True)


if __name__ == "__main__":
    main()
