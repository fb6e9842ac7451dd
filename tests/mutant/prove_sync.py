#!/usr/bin/env python3
# Request synchronizer mutant proof

import argparse
import pathlib
import re
import shutil
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE))
import prove_mutant
from prove_mutant import NAME, fail

MUTATION = "request-reset"
SOURCES = ["rxe_clock_gate.sv", "rxe_reset_sync.sv", "rxe_sync.sv", "rxe_regs.sv", "rxe_reg_port.sv"]

# Counterexample columns: inputs, the resets of the RTL copy, and signals of both copies as RTL/mutant
TRACE_INPUTS = ["clk_edge", "reg_clk_edge", "rst_n", "reg_rst_n", "test_mode", "rg_req", "rg_we"]
TRACE_RESETS = ["rst", "reg_rst", "reg_rst_in_clk"]
TRACE_PAIRS = ["u_reg_port.request_synced", "access_valid", "access_write", "u_reg_port.acknowledge_level",
               "u_reg_port.acknowledge_synced", "u_reg_port.request_level", "rg_ack", "rg_rdata", "register_write",
               "register_read"]


def read_vcd(path):
    """Return each signal's value in each step of a trace, by hierarchical name."""
    header, _, body = pathlib.Path(path).read_text().partition("$enddefinitions $end")
    names = {}
    scope = []
    for match in re.finditer(r"\$scope \w+ (\S+) \$end|\$upscope \$end|\$var \w+ \d+ (\S+) (\S+)[^$]*\$end", header):
        if match.group(1):
            scope.append(match.group(1))
        elif match.group(2):
            names.setdefault(match.group(2), []).append(".".join(scope + [match.group(3)]))
        else:
            scope.pop()

    # Keep the values at the end of each time stamp, under the step that SBY counts
    values = {}
    steps = {}
    tokens = iter(body.split() + ["#end"])
    for token in tokens:
        if token.startswith("#"):
            if "smt_step" in values:
                steps[int(values["smt_step"], 2)] = dict(values)
            continue
        if token[0] in "br":
            value, code = token[1:], next(tokens)
        elif token[0] in "01xz":
            value, code = token[0], token[1:]
        else:
            continue
        for name in names.get(code, []):
            values[name.removeprefix("miter.")] = value
    return [steps[step] for step in sorted(steps)]


def show(value):
    if value is None:
        return "-"
    if len(value) == 1:
        return value
    return f"{int(value, 2):x}" if set(value) <= {"0", "1"} else value


def print_trace(path, last_step):
    """Print the counterexample up to its failing step as a table, one line a step of the formal clock."""
    if not path.is_file():
        print(f"{NAME}: no trace was written", flush=True)
        return
    steps = read_vcd(path)
    if last_step is not None:
        steps = steps[:last_step + 1]
    columns = [(name, lambda step, name=name: show(step.get(f"in_{name}"))) for name in TRACE_INPUTS]
    columns += [(name, lambda step, name=name: show(step.get(f"gold.{name}"))) for name in TRACE_RESETS]
    columns += [(name.split(".")[-1], lambda step, name=name: f"{show(step.get(f'gold.{name}'))}/"
                 f"{show(step.get(f'gate.{name}'))}") for name in TRACE_PAIRS]
    columns += [("differ", lambda step: show(step.get("trigger")))]
    rows = [[str(number)] + [cell(step) for _, cell in columns] for number, step in enumerate(steps)]
    headers = ["step"] + [name for name, _ in columns]
    widths = [max(len(row[index]) for row in rows + [headers]) for index in range(len(headers))]
    print(f"{NAME}: counterexample, a step per formal clock, pairs as RTL/mutant:", flush=True)
    for row in [headers] + rows:
        print("  " + " ".join(text.rjust(width) for text, width in zip(row, widths)), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Prove survivor 100, which resets the register port's request "
                                                 "synchronizer to 1, equal to the RTL at every output.")
    parser.add_argument("--rtl", default=str(ROOT / "build" / "release" / "src" / "rtl"),
                        help="release 1.1's patched RTL, as make release-src writes it")
    parser.add_argument("--reg-clk-spacing", type=int, default=8,
                        help="clk edges that must come between two reg_clk edges (0 to 15)")
    parser.add_argument("--free-test-mode", action="store_true", help="leave test_mode free")
    parser.add_argument("--show-reads", action="store_true", help="also compare the register reads")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the proof")
    parser.add_argument("--work", default=str(ROOT / "build" / "mutant" / MUTATION))
    arguments = parser.parse_args()

    # Check the tools and sources
    if not shutil.which("sby"):
        fail("sby is not on the PATH")
    rtl = pathlib.Path(arguments.rtl).absolute()
    for source in SOURCES:
        if not (rtl / source).is_file():
            fail(f"{rtl / source} is missing; run make release-src")
    if not 0 <= arguments.reg_clk_spacing <= 15:
        fail(f"--reg-clk-spacing {arguments.reg_clk_spacing} is outside 0 to 15")
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Write the proof
    parameters = f"-G REG_CLK_SPACING={arguments.reg_clk_spacing}"
    if arguments.free_test_mode:
        parameters += " -G FREE_TEST_MODE=1"
    if arguments.show_reads:
        parameters += " -G SHOW_READS=1"
    template = (HERE / "sync_equivalence.sby").read_text()
    job = work / "request_reset.sby"
    job.write_text(template.format(parameters=parameters, mutant_folder=HERE, rtl=rtl))
    print(f"{NAME}: {MUTATION}: survivor 100, u_reg_port.u_request_sync.stage2 reset to 1, in {rtl}", flush=True)
    print(f"{NAME}: {MUTATION}: {arguments.reg_clk_spacing} or more clk edges between reg_clk edges, "
          f"test_mode {'free' if arguments.free_test_mode else '0'}, "
          f"reads {'compared' if arguments.show_reads else 'not compared'}, every other output in every step",
          flush=True)

    # Run it, with the pdr frame every minute
    results = prove_mutant.run_proofs(work, [(MUTATION, job)], 1, arguments.timeout, lambda key: key, heartbeat=60)
    result = results.get(MUTATION, "ERROR")
    log = job.with_suffix(".log")
    prove_mutant.print_tool_lines(log)

    # Pass only on a converged proof
    if result == "FAIL":
        traces = sorted((work / job.stem).glob("engine_*/trace*.vcd"))
        failing = re.search(r"failed assertion .* at\s+step (\d+)", log.read_text())
        print_trace(traces[0] if traces else work / job.stem / "trace.vcd", int(failing.group(1)) if failing else None)
        fail(f"{MUTATION}: the outputs differ (see {log})")
    if result != "PASS":
        fail(f"{MUTATION}: the proof ended with {result}")
    if "Property proved." not in log.read_text():
        fail(f"{MUTATION}: the engine reported no unbounded proof")
    print(f"PASS {NAME}: {MUTATION}: every output equal to the RTL's from power-up, under the interface's clock, "
          f"reset and mode rules", flush=True)


if __name__ == "__main__":
    main()
