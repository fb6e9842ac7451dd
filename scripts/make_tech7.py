#!/usr/bin/env python3
# Seven-layer ASAP7 platform

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# Layers above M7 and the cut between M7 and M8
REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
REMOVED_VIAS = ["VIA78", "VIA89", "VIA9Pad"]
REMOVED_VIARULES = ["M8_M7", "M9_M8", "Pad_M9"]
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
REWRITTEN = [TECH_LEF, "setRC.tcl", "openRoad/make_tracks.tcl", "KLayout/asap7.lyt", "KLayout/asap7.lyp"]
LAYER_WORD = re.compile(r"\b(" + "|".join(REMOVED_LAYERS) + r")\b")

# Corner spacing of V1 for the router
# The kit gives V1 a single spacing of 0.018 um, so the router takes a via 18 to 23 nm diagonally from another V1,
# often the clock gate's own CLK cut, which rule V1.S.2 forbids. The table asks 0.023 um between cuts whose
# projections neither overlap nor touch and keeps 0.018 um otherwise. The router compares the overlap against PRL
# with a strict greater-than, so PRL is -1 nm to count touching cuts as aligned. Cuts of another size, such as
# the 19 nm ENA cut of the clock gates, keep the default.
V1_SPACING = """
 PROPERTY LEF58_CUTCLASS "
 CUTCLASS V1 WIDTH 0.018 LENGTH 0.018 ;
 " ;

 PROPERTY LEF58_SPACINGTABLE "
    SPACINGTABLE
 DEFAULT 0.018
 PRL -0.001
 CUTCLASS V1
        V1 0.023 0.018
    ;
 " ;
"""


def fail(message):
    sys.exit(f"make_tech7: error: {message}")


def strip_lef_blocks(text, keyword, names):
    """Remove top-level 'KEYWORD name ... END name' blocks, each of which must exist."""
    lines = text.splitlines(keepends=True)
    kept = []
    found = set()
    skipping = None
    for line in lines:
        if skipping is None:
            match = re.match(rf"^{keyword}\s+(\S+)", line)
            if match and match.group(1) in names:
                skipping = match.group(1)
                found.add(skipping)
                continue
            kept.append(line)
        elif re.match(rf"^END\s+{re.escape(skipping)}\s*$", line):
            skipping = None
    if skipping is not None:
        fail(f"{keyword} {skipping} has no END")
    missing = sorted(set(names) - found)
    if missing:
        fail(f"the technology LEF has no {keyword} {' '.join(missing)}")
    return "".join(kept)


def add_v1_spacing(text):
    layer = re.search(r"^LAYER V1\s*\n(.*?)^END V1\s*$", text, re.M | re.S)
    if not layer:
        fail("the technology LEF has no LAYER V1")
    if "LEF58_" in layer.group(1):
        fail("LAYER V1 already has LEF58 properties")
    return text[:layer.end(1)] + V1_SPACING + text[layer.end(1):]


def make_tech_lef(source):
    text = source.read_text()
    for keyword, names in (("LAYER", REMOVED_LAYERS), ("VIA", REMOVED_VIAS), ("VIARULE", REMOVED_VIARULES)):
        text = strip_lef_blocks(text, keyword, names)
    for number, line in enumerate(text.splitlines(), 1):
        if not line.lstrip().startswith("#") and LAYER_WORD.search(line):
            fail(f"the technology LEF still names a removed layer at line {number}: {line.strip()}")
    routing = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M)
    if routing != [f"M{n}" for n in range(1, 8)]:
        fail(f"routing layers after the edit are {routing}, expected M1 to M7")
    return add_v1_spacing(text)


def drop_lines(text, pattern, expected, what):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.search(pattern, line)]
    if len(lines) - len(kept) != expected:
        fail(f"{what}: expected {expected} lines to remove, found {len(lines) - len(kept)}")
    return "".join(kept)


def make_set_rc(source):
    text = drop_lines(source.read_text(), r"-(layer|via)\s+(V7|M8|V8|M9|V9)\b", 2, "setRC.tcl")
    if LAYER_WORD.search(text):
        fail("setRC.tcl still names a removed layer")
    if not re.search(r"-layer M7\b", text):
        fail("setRC.tcl has no M7 resistance")
    return text


def make_tracks(source):
    text = drop_lines(source.read_text(), r"^make_tracks\s+(M8|M9|Pad)\b", 3, "make_tracks.tcl")
    if not re.search(r"^make_tracks M7\b", text, re.M):
        fail("make_tracks.tcl has no M7 tracks")
    return text


def make_lyt(source):
    text = source.read_text()
    entries_before = text.count("';'")
    text, count = re.subn(r"'(M8|M9)(\.LABEL|\.PIN)? : [0-9]+/[0-9]+';|'(V7|V8|V9) : [0-9]+/[0-9]+';", "", text)
    if count != 9:
        fail(f"asap7.lyt: expected 9 layer-map entries to remove, found {count} of {entries_before}")
    text, count = re.subn(r"\s*<connection>[^<]*\b(V7|V8|V9|M8|M9)\b[^<]*</connection>", "", text)
    if count != 3:
        fail(f"asap7.lyt: expected 3 connections to remove, found {count}")
    text, count = re.subn(r"\s*<symbols>(V7|V8|V9|M8|M9)='[^']*'</symbols>", "", text)
    if count != 5:
        fail(f"asap7.lyt: expected 5 symbols to remove, found {count}")
    if LAYER_WORD.search(text):
        fail("asap7.lyt still names a removed layer")
    return text


def make_lyp(source):
    text = source.read_text()
    pattern = r" <properties>(?:(?!</properties>).)*?<name>\s*\d+\s*/\s*\d+\s+(?:V7|M8|V8|M9|V9)\s[^<]*</name>.*?</properties>\n"
    text, count = re.subn(pattern, "", text, flags=re.S)
    if count != 19:
        fail(f"asap7.lyp: expected 19 layer entries to remove, found {count}")
    return text


def mirror(source, target, rewritten):
    """Link every file of the platform into target, except the rewritten ones."""
    for root, directories, files in os.walk(source):
        relative = Path(root).relative_to(source)
        (target / relative).mkdir(parents=True, exist_ok=True)
        for name in files:
            path = relative / name
            if str(path) not in rewritten:
                os.symlink(Path(root) / name, target / path)


def main():
    parser = argparse.ArgumentParser(description="Write the ASAP7 platform without M8, M9 and their vias.")
    parser.add_argument("output", help="platform folder to write (PLATFORM_DIR)")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    source = Path(arguments.kit)
    target = Path(arguments.output)
    for path in REWRITTEN + ["config.mk"]:
        if not (source / path).is_file():
            fail(f"{source / path} is missing")

    # Build into a scratch folder so a failed run leaves no half platform
    scratch = target.with_name(target.name + ".partial")
    shutil.rmtree(scratch, ignore_errors=True)
    print(f"make_tech7: linking {source} into {scratch}")
    mirror(source, scratch, REWRITTEN)

    steps = [
        (TECH_LEF, make_tech_lef),
        ("setRC.tcl", make_set_rc),
        ("openRoad/make_tracks.tcl", make_tracks),
        ("KLayout/asap7.lyt", make_lyt),
        ("KLayout/asap7.lyp", make_lyp),
    ]
    for path, step in steps:
        print(f"make_tech7: writing {path}")
        (scratch / path).write_text(step(source / path))

    # Record what was removed; make uses this file as the platform's time stamp
    (scratch / "tech7.txt").write_text(
        "Generated by scripts/make_tech7.py from " + str(source) + ".\n"
        + "Removed layers: " + " ".join(REMOVED_LAYERS) + "\n"
        + "Removed vias: " + " ".join(REMOVED_VIAS) + "\n"
        + "Removed via rules: " + " ".join(REMOVED_VIARULES) + "\n"
        + "Added: V1 corner spacing of 0.023 um (LEF58_SPACINGTABLE)\n")
    shutil.rmtree(target, ignore_errors=True)
    scratch.rename(target)
    print(f"make_tech7: removed {' '.join(REMOVED_LAYERS)} and their vias, platform in {target}")


if __name__ == "__main__":
    main()
