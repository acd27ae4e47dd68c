#!/usr/bin/env python3
"""usage: flush_bound.py --proof reads|wait --work DIR [--set NAME=VALUE ...] [--rtl DIR]
        [--mode prove|bmc] [--depth N] [--engine E] [--seconds N] [--patch FILE] [--expect-fail]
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
SRAM_MODEL = HERE / "sram_formal.v"
CORE = HERE / "flush_bound_core.sv"
RTL_FILES = ["dfe_pkg.sv", "dfe_clock_gate.sv", "dfe_sram_512x64.sv", "dfe_sample_fifo.sv", "dfe_sequencer.sv"]

# PROOFS
# Each proof cuts some wires of the core, which become free inputs of its
# environment, and brings others out for its checks. The readiness and the
# size of a chosen chunk come from the burst contexts, which every proof
# leaves out. The read proof also frees the lane in which a stream starts;
# the wait proof frees the reads, which its environment holds to the budget
# that the read proof shows.
SCHEDULE_CUTS = ["u_sequencer.chunk_ready", "u_sequencer.remaining", "u_sequencer.chunk_first"]
PROOFS = {
    "reads": {
        "environment": "read_rate_env",
        "cuts": SCHEDULE_CUTS + ["u_sample_fifo.start_lane"],
        "exposed": ["u_sample_fifo.sram_read", "u_sample_fifo.issue", "u_sample_fifo.issue_count",
                    "u_sample_fifo.issue_zero", "u_sample_fifo.buffer_count", "u_sample_fifo.in_flight",
                    "u_sample_fifo.buffer_pop", "u_sample_fifo.feed_active", "u_sample_fifo.stored_left",
                    "u_sample_fifo.feed_lane", "u_sequencer.select", "u_sequencer.next_valid",
                    "u_sequencer.next_fed", "u_sequencer.live_valid", "u_sequencer.gap", "u_sequencer.live_main",
                    "u_sequencer.prime_left", "u_sequencer.symbol", "u_sequencer.live_length", "u_sequencer.next_lead",
                    "u_sequencer.next_stored", "u_sequencer.next_trail", "u_sequencer.next_length",
                    "u_sequencer.select_cursor", "u_sample_fifo.lead_left", "u_sample_fifo.trail_left", "u_sample_fifo.item_valid",
                    "u_sample_fifo.item_count", "u_sample_fifo.read_valid", "u_sample_fifo.read_count",
                    "u_sample_fifo.word_valid", "u_sample_fifo.word_count"],
        "trace": ["advance", "chunk_ready", "feed_active", "stored_left", "feed_lane", "issue", "issue_count",
                  "issue_zero", "buffer_pop", "buffer_count", "in_flight", "sram_read", "select", "next_valid",
                  "next_fed", "live_valid", "gap", "budget", "potential", "pending"],
    },
    "wait": {
        "environment": "flush_wait_env",
        "cuts": SCHEDULE_CUTS + ["u_sample_fifo.sram_read"],
        "exposed": ["u_sample_fifo.held", "u_sample_fifo.queued", "u_sample_fifo.queue_count",
                    "u_sample_fifo.flush_valid", "u_sample_fifo.flush_fire", "u_sample_fifo.flush_channel",
                    "u_sample_fifo.store_hit", "u_sample_fifo.flush_hit", "u_sample_fifo.empty_hit",
                    "u_sample_fifo.hold_hit", "u_sample_fifo.arrival_write", "u_sample_fifo.write_lane",
                    "arrival_valid", "arrival_channel"],
        "trace": ["smp_valid", "smp_ready", "smp_channel", "arrival_valid", "arrival_channel", "arrival_store",
                  "flush_request", "held", "queued", "queue_count", "sram_read", "flush_valid", "flush_fire",
                  "flush_channel", "candidate", "wait_cycles", "reads", "total_cost"],
    },
}


def port_name(wire):
    return wire.replace(".", "_")


# MODEL
def build_core(proof, rtl, work):
    for name in RTL_FILES:
        shutil.copy(rtl / name, work / name)
    for path in (CLOCK_GATE_MODEL, SRAM_MODEL, CORE, HERE / f"{proof['environment']}.sv"):
        shutil.copy(path, work / path.name)

    cuts = " ".join(f"w:{name}" for name in proof["cuts"])
    exposed = " ".join(f"w:{name}" for name in proof["exposed"])
    renames = "\n".join(f"rename {name} {port_name(name)}" for name in proof["cuts"] + proof["exposed"]
                        if "." in name)
    script = f"""
read_slang --ignore-assertions --top flush_bound_core \\
  {CLOCK_GATE_MODEL.name} {SRAM_MODEL.name} {' '.join(RTL_FILES)} {CORE.name}
proc
flatten -nocleanup
select -assert-count {len(proof['cuts'])} {cuts}
select -assert-count {len(proof['exposed'])} {exposed}
expose -input {cuts}
expose {exposed}
cd flush_bound_core
{renames}
cd
opt_clean
memory
write_json gated.json
"""
    (work / "core.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", "core.log", "core.ys"], cwd=work, text=True,
                            capture_output=True)
    if result.returncode != 0:
        raise RuntimeError(f"the model did not build (see {work / 'core.log'})")

    netlist = json.loads((work / "gated.json").read_text())
    release_compare.ungate_clocks(netlist["modules"]["flush_bound_core"], "clk")
    (work / "core.json").write_text(json.dumps(netlist))
    script = """
read_json core.json
hierarchy -top flush_bound_core
opt_clean
select -assert-none t:$dlatch
rename -hide flush_bound_core/w:*.*
setattr -unset hdlname flush_bound_core/w:*
setundef -zero -init
write_rtlil core.il
"""
    (work / "ungate.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", "ungate.log", "ungate.ys"], cwd=work, text=True,
                            capture_output=True)
    if result.returncode != 0:
        raise RuntimeError(f"a latch is left after the clock gates became enables (see {work / 'ungate.log'})")


# SOLVER RUN
def run_sby(proof, work, args):
    environment = proof["environment"]
    settings = " ".join(f"-set {name} {value}" for name, value in args.set)
    text = f"""[options]
mode {args.mode}
depth {args.depth}

[engines]
{args.engine}

[script]
read_rtlil core.il
read_verilog -formal -sv {environment}.sv
{f'chparam {settings} {environment}' if settings else ''}
prep -top {environment}

[files]
core.il
{environment}.sv
"""
    (work / "bound.sby").write_text(text)
    started = time.monotonic()
    with open(work / "sby.log", "w") as log:
        process = subprocess.Popen(["sby", "-f", "bound.sby"], cwd=work, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True,
                                   env=dict(os.environ, TMPDIR="/tmp"))
        try:
            process.wait(timeout=args.seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return "TIMEOUT", time.monotonic() - started
    match = re.search(r"DONE \((\w+), rc=\d+\)", (work / "sby.log").read_text())
    return (match.group(1) if match else "ERROR"), time.monotonic() - started


def read_trace(path):
    """Values at each step of a VCD trace, the environment's names before the core's."""
    codes = {}
    depth = 0
    steps = []
    values = {}
    started = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            depth += 1
        elif words[0] == "$upscope":
            depth -= 1
        elif words[0] == "$var" and depth <= 2:
            name = words[4]
            if depth == 1 or name not in codes.values():
                codes.setdefault(words[3], name)
        elif words[0].startswith("#"):
            if started:
                steps.append(dict(values))
            started = True
        elif words[0].startswith("b") and len(words) == 2 and words[1] in codes:
            values[codes[words[1]]] = words[0][1:]
        elif words[0][0] in "01xz" and words[0][1:] in codes:
            values[codes[words[0][1:]]] = words[0][0]
    if started:
        steps.append(dict(values))
    # the trace samples each cycle at both clock levels
    if steps and all("clk" in step for step in steps):
        steps = [step for step in steps if step["clk"] == "1"]
    return steps


def describe_trace(proof, work):
    traces = sorted(work.glob("bound/engine_*/trace*.vcd"))
    if not traces:
        return ["no trace was written"]
    lines = []
    for trace in traces:
        steps = read_trace(trace)
        lines.append(f"trace {trace.relative_to(work)}")
        lines.append("step " + " ".join(proof["trace"]))
        for index, step in enumerate(steps):
            lines.append(f"{index:4d} " + " ".join(step.get(name, "-") for name in proof["trace"]))
    return lines


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("usage: ")[1])
    parser.add_argument("--proof", choices=sorted(PROOFS), required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--set", action="append", default=[], type=lambda text: text.split("=", 1))
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--mode", choices=["prove", "bmc"], default="prove")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--engine", default="smtbmc yices")
    parser.add_argument("--seconds", type=int, default=3600)
    parser.add_argument("--patch", type=Path)
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()
    proof = PROOFS[args.proof]
    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    rtl = args.rtl.resolve()
    if args.patch:
        scratch = work / "rtl"
        shutil.copytree(rtl, scratch)
        patched = subprocess.run(["patch", "-s", "-p1", "-d", str(work), "-i", str(args.patch.resolve())],
                                 text=True, capture_output=True)
        if patched.returncode != 0:
            print(f"FLUSH BOUND FAIL: the patch did not apply: {patched.stdout}{patched.stderr}")
            return 1
        rtl = scratch

    settings = ", ".join(f"{name} {value}" for name, value in args.set) or "defaults"
    print(f"FLUSH BOUND {args.proof} of {rtl} ({settings}), {args.mode} to depth {args.depth} "
          f"with {args.engine}, limit {args.seconds} s")
    try:
        build_core(proof, rtl, work)
    except (RuntimeError, subprocess.CalledProcessError, KeyError) as error:
        print(f"FLUSH BOUND FAIL: {error}")
        return 1
    verdict, seconds = run_sby(proof, work, args)
    print(f"solver: {verdict} in {seconds:.0f} s")
    if verdict == "FAIL":
        for line in describe_trace(proof, work):
            print(line)

    if args.expect_fail:
        good = verdict == "FAIL"
        print(f"FLUSH BOUND SEEDED {'PASS' if good else 'FAIL'}: {args.proof} with {settings} "
              f"{'fails' if good else 'does not fail'} ({verdict})")
    else:
        good = verdict == "PASS" and args.mode == "prove"
        print(f"FLUSH BOUND {'PASS' if good else 'FAIL'}: {args.proof} with {settings}: {verdict}"
              f"{'' if args.mode == 'prove' else ' (bounded search only)'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
