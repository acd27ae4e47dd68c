#!/usr/bin/env python3
"""usage: fifo_compare.py --fifo FILE --work DIR --depth CYCLES [--commit C] [--seconds N]
        [--engine E] [--patch FILE --expect-fail]
"""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(ROOT / "tests" / "release_compare"))
import release_compare  # noqa: E402

CLOCK_GATE_MODEL = ROOT / "tests" / "cases" / "clock_gate_formal.v"
SRAM_MODEL = HERE / "sram_watch_formal.v"
PAIR = HERE / "fifo_compare_pair.sv"
ENVIRONMENT = HERE / "fifo_compare_env.sv"
SBY_TEMPLATE = HERE / "fifo_compare.sby"

FIFO = "dfe_sample_fifo"
SRAM_WRAPPER = "dfe_sram_512x64"
CLOCK_GATE = "dfe_clock_gate"

# Outputs that each version drives, compared in the trace summary
OUTPUTS = ["buffer_count", "buffer_sample", "feed_idle", "feed_ending", "arrival_valid",
           "arrival_channel", "arrival_first", "arrival_burst", "channel_full", "smp_ready",
           "write_pending"]

# Wires of the pair that become ports: the 1.1 pointers for the chunk rule,
# and the SRAM model's free values, which the environment shares
EXPOSED_OUTPUTS = ["u_release.write_word", "u_release.write_lane", "u_release.chunk_base"]
SHARED_INPUTS = ["read_value", "watch_address", "watch_initial"]


def release_text(commit, name):
    return release_compare.release_text(commit, name)


def rename(text):
    for name in (FIFO, SRAM_WRAPPER):
        text = re.sub(rf"\b{name}\b", f"{name}_release", text)
    return text


# PAIR
def build_pair(fifo, work, commit):
    rtl = fifo.parent
    for name in (CLOCK_GATE, SRAM_WRAPPER):
        source = rtl / f"{name}.sv"
        if not source.exists():
            source = ROOT / "rtl" / f"{name}.sv"
        shutil.copy(source, work / f"{name}.sv")
    if release_text(commit, f"{CLOCK_GATE}.sv") != (work / f"{CLOCK_GATE}.sv").read_text():
        raise RuntimeError(f"{CLOCK_GATE}.sv differs from {commit}, which the pair shares")
    shutil.copy(fifo, work / f"{FIFO}.sv")
    for name in (FIFO, SRAM_WRAPPER):
        (work / f"release_{name}.sv").write_text(rename(release_text(commit, f"{name}.sv")))
    for path in (CLOCK_GATE_MODEL, SRAM_MODEL, PAIR, ENVIRONMENT):
        shutil.copy(path, work / path.name)

    exposed = " ".join(f"w:{name}" for name in EXPOSED_OUTPUTS)
    shared = " ".join(f"w:u_release.u_f*.u_macro.{name} w:u_tree.u_f*.u_macro.{name}" for name in SHARED_INPUTS)
    # The witness of a counterexample cannot name a port with dots, so the
    # exposed ports take plain names.
    ports = EXPOSED_OUTPUTS + [f"{side}.u_f{index}.u_macro.{name}" for side in ("u_release", "u_tree")
                               for index in (0, 1) for name in SHARED_INPUTS]
    renames = "\n".join(f"rename {port} {port.replace('.u_macro.', '_').replace('.', '_')}" for port in ports)
    script = f"""
read_slang --ignore-assertions --top fifo_compare_pair \\
  {CLOCK_GATE_MODEL.name} {SRAM_MODEL.name} {CLOCK_GATE}.sv \\
  release_{SRAM_WRAPPER}.sv release_{FIFO}.sv {SRAM_WRAPPER}.sv {FIFO}.sv {PAIR.name}
proc
flatten -nocleanup
select -assert-count {len(EXPOSED_OUTPUTS)} {exposed}
select -assert-count {4 * len(SHARED_INPUTS)} {shared}
expose {exposed}
expose -input {shared}
cd fifo_compare_pair
{renames}
cd
opt_clean
memory
write_json gated.json
"""
    (work / "pair.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", "pair.log", "pair.ys"], cwd=work,
                            text=True, capture_output=True)
    if result.returncode != 0:
        raise RuntimeError(f"the pair did not build (see {work / 'pair.log'})")

    netlist = json.loads((work / "gated.json").read_text())
    release_compare.ungate_clocks(netlist["modules"]["fifo_compare_pair"], "clk")
    (work / "pair.json").write_text(json.dumps(netlist))
    script = """
read_json pair.json
hierarchy -top fifo_compare_pair
opt_clean
select -assert-none t:$dlatch
rename -hide fifo_compare_pair/w:*.*
setattr -unset hdlname fifo_compare_pair/w:*
setundef -zero -init
write_rtlil pair.il
"""
    (work / "ungate.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", "ungate.log", "ungate.ys"], cwd=work,
                            text=True, capture_output=True)
    if result.returncode != 0:
        raise RuntimeError(f"a latch is left after the clock gates were turned into enables "
                           f"(see {work / 'ungate.log'})")


def environment_inputs():
    text = ENVIRONMENT.read_text()
    header = text.split(");", 1)[0]
    inputs = []
    for match in re.finditer(r"input\s+(?:\[(\d+):0\]\s+)?(\w+)", header):
        inputs.append((match.group(2), int(match.group(1) or 0) + 1))
    return inputs


# SOLVER RUN
def cleared_cycles(work):
    """The last cycle that the solver finished without a counterexample, from its logs."""
    steps = [int(step) for step in
             re.findall(r"Checking assertions in step (\d+)", (work / "sby.log").read_text())]
    cleared = max(steps) - 1 if steps else None
    for log in work.glob("compare/engine_*/logfile*.txt"):
        frames = [int(frame) for frame in re.findall(r"^\s*(\d+) \+ :", log.read_text(), re.M)]
        if frames:
            cleared = max(cleared if cleared is not None else -1, max(frames))
    return cleared


def run_sby(work, depth, seconds, engine):
    text = SBY_TEMPLATE.read_text().replace("@STEPS@", str(depth + 1)).replace("@ENGINE@", engine)
    (work / "compare.sby").write_text(text)
    started = time.monotonic()
    with open(work / "sby.log", "w") as log:
        process = subprocess.Popen(["sby", "-f", "compare.sby"], cwd=work, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return "TIMEOUT", time.monotonic() - started
    match = re.search(r"DONE \((\w+), rc=\d+\)", (work / "sby.log").read_text())
    return (match.group(1) if match else "ERROR"), time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("usage: ")[1])
    parser.add_argument("--fifo", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("--commit", default="fb20a69")
    parser.add_argument("--seconds", type=int, default=900)
    parser.add_argument("--engine", default="abc bmc3")
    parser.add_argument("--patch", type=Path)
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()
    fifo = args.fifo.resolve()
    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    if args.patch:
        scratch = work / "rtl"
        scratch.mkdir()
        shutil.copy(fifo, scratch / f"{FIFO}.sv")
        for name in (CLOCK_GATE, SRAM_WRAPPER):
            if (fifo.parent / f"{name}.sv").exists():
                shutil.copy(fifo.parent / f"{name}.sv", scratch / f"{name}.sv")
        patched = subprocess.run(["patch", "-s", "-p1", "-d", str(work), "-i", str(args.patch.resolve())],
                                 text=True, capture_output=True)
        if patched.returncode != 0:
            print(f"FIFO COMPARE FAIL: the patch did not apply: {patched.stdout}{patched.stderr}")
            return 1
        fifo = scratch / f"{FIFO}.sv"

    print(f"FIFO COMPARE of {fifo} against {args.commit}, read side, to cycle {args.depth}, "
          f"engine {args.engine}, limit {args.seconds} s")
    try:
        build_pair(fifo, work, args.commit)
    except (RuntimeError, subprocess.CalledProcessError, KeyError) as error:
        print(f"FIFO COMPARE FAIL: {error}")
        return 1
    verdict, seconds = run_sby(work, args.depth, args.seconds, args.engine)
    cleared = cleared_cycles(work)
    clear_note = f", no counterexample to cycle {cleared}" if cleared is not None else ""
    print(f"solver: {verdict} in {seconds:.0f} s{clear_note if verdict not in ('PASS', 'FAIL') else ''}")
    if verdict == "FAIL":
        for line in release_compare.describe_trace(work, environment_inputs(), OUTPUTS):
            print(line)

    good = verdict == ("FAIL" if args.expect_fail else "PASS")
    if args.expect_fail:
        print(f"FIFO COMPARE SEEDED {'PASS' if good else 'FAIL'}: the seeded difference was "
              f"{'caught' if good else 'not caught'} ({verdict})")
    else:
        print(f"FIFO COMPARE {'PASS' if good else 'FAIL'}: read side "
              f"{'equal' if good else verdict} to cycle {args.depth}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
