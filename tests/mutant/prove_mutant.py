#!/usr/bin/env python3
# Snoop buffer mutant proof

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE))
import mutate

NAME = "mutant_proof"
BEAT_BITS = 256


def fail(reason):
    print(f"FAIL {NAME}: {reason}", flush=True)
    sys.exit(1)


def write_job(folder, template, mutant, first, lanes, idle_data):
    parameters = f"-G FIRST_LANE={first} -G LANES={lanes}"
    if idle_data:
        parameters += " -G COMPARE_IDLE_DATA=1"
    folder.mkdir(parents=True, exist_ok=True)
    job = folder / f"lanes_{first:03d}.sby"
    job.write_text(template.format(parameters=parameters, mutant_folder=HERE, rtl=ROOT / "rtl", mutant=mutant))
    return job


def verdict(log_text):
    done = re.search(r"DONE \((\w+), rc=\d+\)", log_text)
    return done.group(1) if done else "ERROR"


def pdr_frame(log_path):
    """Return the last frame that pdr reported in a running proof's log, or None."""
    frames = re.findall(r"engine_\d+: (\d+) : ", pathlib.Path(log_path).read_text())
    return frames[-1] if frames else None


def run_proofs(work, jobs, parallel, timeout, describe, heartbeat=None):
    """Run (key, job) proofs, stopping at the first that does not pass, and return each key's verdict."""
    waiting = list(jobs)
    running = {}
    results = {}
    last_report = time.time()
    while waiting or running:
        while waiting and len(running) < parallel and not any(v != "PASS" for v in results.values()):
            key, job = waiting.pop(0)
            log = open(job.with_suffix(".log"), "w")
            process = subprocess.Popen(["sby", "-f", job.name], cwd=work, stdout=log, stderr=subprocess.STDOUT)
            running[key] = (process, log, time.time())
        if not running:
            break
        time.sleep(2)
        for key, (process, log, began) in list(running.items()):
            if process.poll() is None and time.time() - began < timeout:
                continue
            if process.poll() is None:
                process.terminate()
                process.wait()
                log.close()
                results[key] = "TIMEOUT"
            else:
                log.close()
                results[key] = verdict(pathlib.Path(log.name).read_text())
            del running[key]
            print(f"{NAME}: {describe(key)}: {results[key]} after {time.time() - began:.0f} s", flush=True)
        if any(v != "PASS" for v in results.values()):
            for key, (process, log, began) in running.items():
                process.terminate()
                process.wait()
                log.close()
            running.clear()

        # Report each running proof's pdr frame now and then
        if heartbeat and running and time.time() - last_report >= heartbeat:
            last_report = time.time()
            for key, (process, log, began) in running.items():
                frame = pdr_frame(log.name)
                where = f", pdr frame {frame}" if frame else ""
                print(f"{NAME}: {describe(key)}: running for {time.time() - began:.0f} s{where}", flush=True)
    return results


def print_tool_lines(log_path):
    """Print the tool's own lines on the outcome of a proof."""
    for line in pathlib.Path(log_path).read_text().splitlines():
        if re.search(r"asserted in frame|failed assertion|counterexample trace|Property proved|ERROR|DONE", line):
            print(f"  {line}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Prove a snoop unit mutant equal to the RTL at every output.")
    parser.add_argument("mutation", choices=sorted(mutate.MUTATIONS))
    parser.add_argument("--lanes", type=int, default=32, help="sr_data bits compared by each proof")
    parser.add_argument("--only-lanes", type=int, help="stop after this many sr_data bits from bit 0")
    parser.add_argument("--idle-data", action="store_true", help="also compare sr_data outside data beats")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each proof")
    parser.add_argument("--work", default=str(ROOT / "build" / "mutant"))
    arguments = parser.parse_args()

    if not shutil.which("sby"):
        fail("sby is not on the PATH")
    if BEAT_BITS % arguments.lanes:
        fail(f"--lanes {arguments.lanes} does not divide the {BEAT_BITS} sr_data bits")
    total = arguments.only_lanes or BEAT_BITS
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Write the mutated copy and one proof for each group of sr_data bits
    mutant = work / "rxe_snoop_mutant.sv"
    try:
        mutate.write(arguments.mutation, mutant)
    except mutate.MutationError as error:
        fail(str(error))
    template = (HERE / "equivalence.sby").read_text()
    jobs = [(first, write_job(work, template, mutant, first, arguments.lanes, arguments.idle_data))
            for first in range(0, total, arguments.lanes)]
    print(f"{NAME}: {arguments.mutation}, {len(jobs)} proofs of {arguments.lanes} sr_data bits each, "
          f"sr_data compared {'in every cycle' if arguments.idle_data else 'in data beats'}, "
          f"every other output in every cycle, {arguments.jobs} at a time", flush=True)

    # Run the proofs, stopping at the first that does not pass
    start = time.time()
    results = run_proofs(work, jobs, arguments.jobs, arguments.timeout,
                         lambda first: f"sr_data[{first + arguments.lanes - 1}:{first}]")

    # Report the tool's own lines for the first proof that did not pass
    print(f"{NAME}: {len(results)} proofs run in {time.time() - start:.0f} s", flush=True)
    failed = sorted(first for first, result in results.items() if result != "PASS")
    if failed:
        first = failed[0]
        last = first + arguments.lanes - 1
        print_tool_lines(work / f"lanes_{first:03d}.log")
        if results[first] == "FAIL":
            fail(f"{arguments.mutation}: the outputs differ in the proof of sr_data[{last}:{first}] "
                 f"(see {work / f'lanes_{first:03d}.log'})")
        fail(f"{arguments.mutation}: the proof of sr_data[{last}:{first}] ended with {results[first]}")
    if len(results) != len(jobs):
        fail(f"only {len(results)} of {len(jobs)} proofs ran")
    print(f"PASS {NAME}: {arguments.mutation}: every output equal to the RTL's from an all-zero start, "
          f"sr_data bits 0 to {total - 1} {'in every cycle' if arguments.idle_data else 'in data beats'}",
          flush=True)


if __name__ == "__main__":
    main()
