#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parent))
import kit_models
import netlist

NAME = "xprop"
SIGNALS = ["st_ready", "rq_valid", "gt_ready", "sn_ready", "sr_valid", "sr_data_en", "sr_last", "wb_valid", "wb_last",
           "wb_pinned", "oq_valid", "oa_ready", "rg_ack", "scan_out", "rq_addr", "rq_id", "sr_id", "wb_addr", "oq_addr",
           "rg_rdata"]
QUALIFIED = {"rq_addr": "rq_valid", "rq_id": "rq_valid", "sr_id": "sr_valid", "wb_addr": "wb_valid",
             "oq_addr": "oq_valid", "rg_rdata": "rg_ack"}
TIME_LIMIT_S = 3600


def fail(reason):
    print(f"FAIL {NAME}: {reason}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of rxe is unknown after reset.")
    parser.add_argument("--netlist", help="gate-level netlist of rxe in place of the RTL")
    parser.add_argument("--rtl", nargs="+", default=[str(ROOT / "rtl")], help="RTL folders or files")
    parser.add_argument("--models", default=str(ROOT / "macros" / "model"), help="macro model folder")
    parser.add_argument("--work", default=str(ROOT / "build" / "own_checks" / "xprop"))
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    macro_models = sorted(pathlib.Path(arguments.models).glob("*.sv"))
    if not macro_models:
        fail(f"no macro models in {arguments.models}")
    try:
        kit = kit_models.KitModels()
    except kit_models.ModelError as error:
        fail(str(error))

    # Collect the design's sources and the kit cells they use
    if arguments.netlist:
        try:
            top = netlist.top_module(netlist.read(arguments.netlist))
        except (OSError, netlist.NetlistError) as error:
            fail(f"cannot read {arguments.netlist}: {error}")
        if top.name != "rxe":
            fail(f"the netlist's top module is {top.name}, not rxe")
        masters = {master for master, _, _ in top.instances}
        design = [arguments.netlist]
        print(f"{NAME}: netlist {arguments.netlist}, {len(top.instances)} instances", flush=True)
    else:
        rtl = []
        for place in map(pathlib.Path, arguments.rtl):
            rtl += sorted(place.glob("*.sv")) if place.is_dir() else [place]
        missing = [str(path) for path in rtl if not path.is_file()]
        if missing or not rtl:
            fail(f"cannot read the RTL {' '.join(missing or arguments.rtl)}")
        if not any(re.search(r"^\s*module\s+rxe\b", path.read_text(), re.M) for path in rtl):
            fail(f"no module rxe in {' '.join(arguments.rtl)}")
        packages = [path for path in rtl if re.search(r"^\s*package\b", path.read_text(), re.M)]
        design = [str(path) for path in packages + [path for path in rtl if path not in packages]]
        masters = set()
        for path in rtl:
            masters.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", path.read_text(), re.M))
        print(f"{NAME}: RTL, {len(rtl)} files, kit cells {', '.join(sorted(masters)) or 'none'}", flush=True)
    macro_names = {name for path in macro_models for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)}
    missing = kit.write({master for master in masters if master not in macro_names}, work / "cells.v")
    if missing:
        fail(f"no model for {', '.join(missing[:6])}")

    # Compile and run
    sources = [str(work / "cells.v"), *map(str, macro_models), *design, str(HERE / "xprop_tb.sv")]
    print(f"{NAME}: compiling {len(sources)} files with iverilog -g2012", flush=True)
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(work / "xprop.vvp"), "-s", "xprop_tb", *sources],
                              capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode:
        print(compiled.stderr[-3000:], flush=True)
        fail("iverilog could not compile the design")
    print(f"{NAME}: running", flush=True)
    try:
        run = subprocess.run(["vvp", "-n", str(work / "xprop.vvp")], capture_output=True, text=True,
                             timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {TIME_LIMIT_S} s")
    (work / "xprop.log").write_text(run.stdout + run.stderr)
    if run.returncode or "DONE" not in run.stdout:
        print(run.stdout[-2000:] + run.stderr[-2000:], flush=True)
        fail(f"the simulation did not finish (see {work / 'xprop.log'})")

    # Report each signal
    traffic = re.search(r"^TRAFFIC (.*)$", run.stdout, re.M)
    print(f"{NAME}: transfers after reset: {traffic.group(1) if traffic else 'not reported'}", flush=True)
    results = {match[0]: (int(match[1]), int(match[2]), float(match[3]))
               for match in re.findall(r"^SIGNAL (\w+) (\d+) (\d+) (\S+)$", run.stdout, re.M)}
    problems = []
    print(f"  {'signal':<11} {'checked':>8} {'unknown':>8}  {'first unknown':>13}  when", flush=True)
    for name in SIGNALS:
        if name not in results:
            problems.append(f"{name} was not reported")
            continue
        unknown, checked, first = results[name]
        when = f"while {QUALIFIED[name]} is high" if name in QUALIFIED else "every cycle"
        first_text = f"{first:.3f} ns" if unknown else "-"
        print(f"  {name:<11} {checked:>8} {unknown:>8}  {first_text:>13}  {when}", flush=True)
        if unknown:
            problems.append(f"{name} is unknown in {unknown} of {checked} cycles from {first:.3f} ns")
        elif not checked:
            problems.append(f"{name} was never checked")
    if not traffic:
        problems.append("the testbench reported no traffic")
    if problems:
        fail(problems[0] + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
    print(f"PASS {NAME}", flush=True)


if __name__ == "__main__":
    main()
