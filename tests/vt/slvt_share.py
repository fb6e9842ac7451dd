#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import collections
import re
import sys

NAME = "slvt_share"
LIMIT_PCT = 35.0
# The share counts logic cells only: every standard cell but fill, decap and tap cells, which are
# physical-only and are reported on their own. Macros are not standard cells.
PHYSICAL = [("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")), ("tap", re.compile(r"^TAPCELL"))]
STANDARD = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
MACRO = re.compile(r"^(fakeram|fakeregfile)\w*$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}


def fail(reason):
    print(f"FAIL {NAME}: {reason}", flush=True)
    sys.exit(1)


# Count masters in the COMPONENTS section of a DEF
def read_def(text):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        fail("the DEF has no COMPONENTS section")
    counts = collections.Counter()
    for number, line in enumerate(match.group(2).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("+") or line.startswith("#") or line == ";":
            continue
        component = re.match(r"^-\s+(\S+)\s+(\S+)", line)
        if not component:
            fail(f"unparsed line in COMPONENTS: {line[:80]}")
        counts[component.group(2)] += 1
    declared = int(match.group(1))
    if sum(counts.values()) != declared:
        fail(f"the DEF declares {declared} components and lists {sum(counts.values())}")
    return counts


# Count masters in a Verilog netlist, flattening any hierarchy from its top module
def read_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            fail(f"module {match.group(1)} has no header")
        instances = collections.Counter()
        for statement in body[header_end + 1:].split(";"):
            statement = " ".join(statement.split())
            if not statement or statement.split()[0] in KEYWORDS or statement.startswith("`"):
                continue
            instance = re.match(r"^(\\\S+|[A-Za-z_]\w*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w\[\]]*)\s*\((.*)\)$", statement)
            if not instance:
                fail(f"unparsed statement in module {match.group(1)}: {statement[:80]}")
            instances[instance.group(1)] += 1
        modules[match.group(1)] = instances
    if not modules:
        fail("the netlist has no module")
    used = {master for instances in modules.values() for master in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"the netlist has {len(tops)} top modules ({', '.join(tops[:4])})")
    print(f"{NAME}: top module {tops[0]}, {len(modules)} modules", flush=True)

    counts = collections.Counter()
    stack = [(tops[0], 1)]
    while stack:
        module, times = stack.pop()
        for master, count in modules[module].items():
            if master in modules:
                stack.append((master, times * count))
            else:
                counts[master] += times * count
    return counts


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of the standard cells to its limit.")
    parser.add_argument("design", help="DEF or Verilog netlist")
    arguments = parser.parse_args()

    try:
        text = open(arguments.design).read()
    except OSError as error:
        fail(f"cannot read {arguments.design} ({error.strerror})")
    print(f"{NAME}: reading {arguments.design}", flush=True)
    counts = read_def(text) if re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) else read_verilog(text)

    # Sort the masters into logic, physical, macro and unknown
    logic = collections.Counter()
    physical = {kind: collections.Counter() for kind, _ in PHYSICAL}
    macros = collections.Counter()
    unknown = []
    for master, count in counts.items():
        kind = next((kind for kind, pattern in PHYSICAL if pattern.match(master)), None)
        standard = STANDARD.match(master)
        if kind and standard:
            physical[kind][FLAVOURS[standard.group(1)]] += count
        elif standard:
            logic[FLAVOURS[standard.group(1)]] += count
        elif MACRO.match(master):
            macros[master] += count
        else:
            unknown.append(master)
    if unknown:
        fail(f"masters that are neither ASAP7 standard cells nor macros: {', '.join(sorted(unknown)[:6])}")

    total = sum(logic.values())
    print(f"{NAME}: logic cells (counted) {total}", flush=True)
    for flavour in FLAVOURS.values():
        share = 100.0 * logic[flavour] / total if total else 0.0
        print(f"  {flavour:<5} {logic[flavour]:>8}  {share:5.1f}%", flush=True)
    for kind, _ in PHYSICAL:
        flavours = ", ".join(f"{flavour} {count}" for flavour, count in sorted(physical[kind].items())) or "none"
        print(f"{NAME}: {kind} cells (not counted) {sum(physical[kind].values())}: {flavours}", flush=True)
    print(f"{NAME}: macros (not counted) {sum(macros.values())}: "
          f"{', '.join(f'{name} {count}' for name, count in sorted(macros.items())) or 'none'}", flush=True)

    if not total:
        fail("no standard logic cell found")
    share = 100.0 * logic["SLVT"] / total
    if share > LIMIT_PCT:
        fail(f"SLVT is {share:.1f}% of {total} logic cells, over {LIMIT_PCT:.0f}%")
    print(f"{NAME}: SLVT {share:.1f}% of {total} logic cells, limit {LIMIT_PCT:.0f}%", flush=True)
    print(f"PASS {NAME}", flush=True)


if __name__ == "__main__":
    main()
