#!/usr/bin/env python3
"""usage: confine_proof.py --work DIR [--root DIR] [--units "A B"] [--seconds N]
        [--patch FILE --expect-fail]
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(ROOT / "tests" / "release_compare"))
sys.path.insert(0, str(ROOT / "tests" / "gating_equiv"))
sys.path.insert(0, str(HERE))

from gating_equiv import flop_names  # noqa: E402
from release_compare import (CLOCK, CLOCK_GATE_MODEL, SHARED_FILES, has_parameter, identifier,  # noqa: E402
                             port_reference, rename_modules, top_parameter, ungate_clocks)
from rtl_identity import DIGESTS, PATCH, Unreadable, read_digests, read_patch, release_tree, sha256  # noqa: E402

RELEASE = "_release"
RESET = "core_reset"


# CONFINEMENT RULES
# Each unit that release 1.3 changes is proved equal to its 1.2 version
# under one rule on its inputs, in every cycle. A register that 1.3 adds
# has no partner in 1.2 and is bound instead by an invariant over the
# registers of 1.3, which the proof shows to hold after a cycle of reset
# and to be kept by every cycle. Names in braces are ports of the unit in
# the rule and registers in the invariant.
RULES = {
    "dfe_decision_out": {
        "rule": "dw_valid -> !dw_data[24] (no decision word is a training symbol)",
        "assume": "!{dw_valid} || !{dw_data}[24]",
        "added": ["term_training"],
        "invariant": "term_valid -> !term_training",
        "holds": "!{term_valid} || !{term_training}",
    },
    # The rule is the input condition under which the read data register
    # takes the ID word: an ID read request outside core_reset, or scan_en,
    # which opens the read register's gate whatever the request. It leaves
    # out the unit's own state (core_ack, coef_request, core_busy), so it
    # also forbids ID requests that the unit would not yet start.
    "dfe_config": {
        "rule": "never axi_address == 0x000 & ~core_reset & (axi_request & ~axi_write | scan_en) (no ID read)",
        "assume": "!({axi_address} == 10'h000 && !{core_reset} && (({axi_request} && !{axi_write}) || {scan_en}))",
        "added": [],
        "invariant": None,
        "holds": None,
    },
}


def yosys(script, work, name, seconds):
    (work / f"{name}.ys").write_text(script)
    try:
        result = subprocess.run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], cwd=work,
                                text=True, capture_output=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        return None, ""
    log = work / f"{name}.log"
    return result.returncode, log.read_text() if log.exists() else ""


# BOTH VERSIONS
# Each version is flattened on its own, its clock gates become register
# enables, and every flop is turned into an input for its value and an
# output for its next value, under the name of the register.
def build_versions(unit, release_rtl, current_rtl, work, taps, seconds):
    for name in SHARED_FILES:
        if (release_rtl / name).read_bytes() != (current_rtl / name).read_bytes():
            raise RuntimeError(f"{name} differs between the versions, and the proof shares it")
        shutil.copy(current_rtl / name, work / name)
    (work / f"release_{unit}.sv").write_text(rename_modules((release_rtl / f"{unit}.sv").read_text(), [unit]))
    shutil.copy(current_rtl / f"{unit}.sv", work / f"{unit}.sv")
    shutil.copy(CLOCK_GATE_MODEL, work / "clock_gate_formal.v")

    parameter = f"-G FFE_TAPS={taps}" if has_parameter((current_rtl / f"{unit}.sv").read_text(), "FFE_TAPS") else ""
    script = f"""
read_slang --ignore-assertions {parameter} --top {unit}{RELEASE} --top {unit} \\
  clock_gate_formal.v {' '.join(SHARED_FILES)} release_{unit}.sv {unit}.sv
proc
flatten -nocleanup
opt_clean
select -assert-none t:$mem_v2 t:$mem
write_json versions.json
"""
    code, _ = yosys(script, work, "versions", seconds)
    if code != 0:
        raise RuntimeError(f"the two versions did not build (see {work / 'versions.log'})")

    design = json.loads((work / "versions.json").read_text())
    gated = {}
    registers = {}
    undefined = {}
    for version in (f"{unit}{RELEASE}", unit):
        module = design["modules"][version]
        gated[version] = ungate_clocks(module, clock_port=CLOCK)
        registers[version] = flop_names(module)
        undefined[version] = undefined_bits(module)
    (work / "ungated.json").write_text(json.dumps(design))

    # Undefined mux inputs, left by unassigned branches, the gate model's
    # latch and array reads, take the mux's other input, which any reading
    # of x allows. The solver would read an x as 0, so the versions must
    # hold the same number of them and none may be left after.
    script = """
read_json ungated.json
opt_clean
select -assert-none t:$dlatch
dffunmap
splitnets -driver
select -assert-none t:$dffe t:$sdff t:$sdffe t:$adff t:$dffsr t:$aldff t:$dffsre
expose -evert-dff t:$dff
opt_expr -mux_undef
opt_clean
select -assert-none t:$dff t:$ff
write_json everted.json
write_rtlil everted.il
"""
    code, _ = yosys(script, work, "evert", seconds)
    if code != 0:
        raise RuntimeError(f"the flops could not be turned into ports (see {work / 'evert.log'})")
    everted = json.loads((work / "everted.json").read_text())["modules"]
    return gated, registers, undefined, everted


def undefined_bits(module):
    """Constant x or z bits, which the solver would read as 0 in both versions."""
    count = 0
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            count += sum(bit in ("x", "z") for bit in bits)
    for net in module["netnames"].values():
        count += sum(bit in ("x", "z") for bit in net["bits"])
    return count


def read_bits(module):
    bits = set()
    for cell in module["cells"].values():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                bits.update(cell["connections"][pin])
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            bits.update(port["bits"])
    return bits


# WRAPPERS
# The step wrapper gives both versions the same inputs and the same value
# of every paired register, binds the added registers by the invariant, and
# asserts every output and next value equal and the invariant again. The
# reset wrapper gives each version registers of its own, holds core_reset,
# and asserts equal next values and the invariant, which is the base of
# the induction from any power-on state.
def write_wrapper(kind, unit, modules, rule, with_invariant, path):
    release, current = modules[f"{unit}{RELEASE}"]["ports"], modules[unit]["ports"]
    inputs = [(name, len(port["bits"])) for name, port in current.items()
              if port["direction"] == "input" and not name.endswith(".q")]
    state = [(name[:-2], len(port["bits"])) for name, port in current.items()
             if port["direction"] == "input" and name.endswith(".q")]
    compared = [(name, len(port["bits"])) for name, port in release.items() if port["direction"] == "output"]
    if kind == "reset":
        compared = [(name, width) for name, width in compared if name.endswith(".d")]
    invariant = with_invariant and rule["invariant"]
    names = {}

    def wire(prefix, name):
        text = f"{prefix}_{identifier(name)}"
        if names.setdefault(text, name) != name:
            raise RuntimeError(f"{name} and {names[text]} map to the same wire name")
        return text

    def named(text, prefix, suffix=""):
        return re.sub(r"\{(\w+)\}", lambda match: wire(prefix, match.group(1) + suffix), text)

    def state_wire(side, name):
        if kind == "step":
            return wire("q", name)
        return wire("release_q" if side == "gold" else "current_q", name)

    ports = [f"  input [{width - 1}:0] {wire('in', name)}" for name, width in inputs]
    for name, width in state:
        sides = ["gate"] if kind == "step" or f"{name}.q" not in release else ["gold", "gate"]
        ports += [f"  input [{width - 1}:0] {state_wire(side, name)}" for side in sides]
    for name, width in compared:
        ports += [f"  output [{width - 1}:0] {wire('gold', name)}", f"  output [{width - 1}:0] {wire('gate', name)}"]
    if invariant:
        ports.append("  output invariant_next")
    lines = [f"module confine_{kind} (", ",\n".join(ports), ");", ""]

    compared_names = {name for name, _ in compared}
    for side, module, ports_of in (("gold", f"{unit}{RELEASE}", release), ("gate", unit, current)):
        connections = []
        for name, port in ports_of.items():
            width = len(port["bits"])
            if port["direction"] == "output":
                target = wire(side, name)
                if name not in compared_names:
                    lines.append(f"  wire [{width - 1}:0] {target};")
            elif name.endswith(".q"):
                target = state_wire(side, name[:-2])
            else:
                target = wire("in", name)
            connections.append(f"    .{port_reference(name)}({target})")
        lines += [f"  {module} u_{side} (", ",\n".join(connections), "  );", ""]

    lines.append("  always @* begin")
    if kind == "step":
        lines.append(f"    assume ({named(rule['assume'], 'in')});")
        if invariant:
            lines.append(f"    assume ({named(rule['holds'], 'q')});")
    else:
        lines.append(f"    assume ({wire('in', RESET)});")
    for name, _ in compared:
        lines.append(f"    assert ({wire('gold', name)} == {wire('gate', name)});")
    lines.append("  end")
    if invariant:
        lines += ["", f"  assign invariant_next = {named(rule['holds'], 'gate', '.d')};",
                  "  always @* assert (invariant_next);"]
    lines += ["", "endmodule"]
    path.write_text("\n".join(lines) + "\n")
    return compared


def model_values(log):
    values = {}
    for line in log.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0].startswith("\\"):
            values[words[0][1:]] = words[-1]
    return values


def hex_value(bits):
    if len(bits) == 1 or any(bit not in "01" for bit in bits):
        return bits
    return f"{int(bits, 2):0{(len(bits) + 3) // 4}x}"


def differing(log, compared):
    values = model_values(log)
    points = []
    for name, _ in compared:
        gold, gate = values.get(f"gold_{identifier(name)}"), values.get(f"gate_{identifier(name)}")
        if gold is None or gold == gate:
            continue
        if gate is None or len(gold) > 64:
            count = sum(a != b for a, b in zip(gold, gate or "")) if gate else len(gold)
            points.append(f"{name}: {count} of {len(gold)} bits differ")
        else:
            points.append(f"{name}: release {hex_value(gold)}, now {hex_value(gate)}")
    return points, values


# SOLVER RUNS
# A proof passes only on the solver's own success line. A model found, a
# time-out, a crash or a missing line is never a pass.
def run_sat(wrapper, top, name, work, seconds, prove=True):
    mode = "-prove-asserts -verify" if prove else ""
    script = f"""
read_rtlil everted.il
read_verilog -formal {wrapper}.v
hierarchy -top {top}
proc
chformal -lower
flatten
opt_clean
select -assert-none t:$dff t:$ff t:$dlatch
sat -set-assumes {mode} -show-ports -timeout {seconds} {top}
"""
    started = time.monotonic()
    code, log = yosys(script, work, name, seconds + 60)
    spent = time.monotonic() - started
    if code is None or "Interrupted SAT solver: TIMEOUT!" in log:
        return "TIMEOUT", spent, log
    if prove:
        if code == 0 and "SAT proof finished - no model found: SUCCESS!" in log:
            return "PASS", spent, log
        if "SAT proof finished - model found: FAIL!" in log:
            return "FAIL", spent, log
    else:
        if code == 0 and "SAT solving finished - model found:" in log:
            return "PASS", spent, log
        if code == 0 and "SAT solving finished - no model found." in log:
            return "FAIL", spent, log
    return "ERROR", spent, log


def prove_unit(unit, release_rtl, current_rtl, args):
    work = args.work / unit
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    rule = RULES.get(unit)
    if rule is None:
        return "ERROR", 0.0, ["  the unit has no confinement rule, so it cannot be proved"]
    started = time.monotonic()
    try:
        gated, registers, undefined, modules = build_versions(unit, release_rtl, current_rtl, work, args.taps,
                                                              args.seconds)
    except (RuntimeError, OSError, KeyError) as error:
        return "ERROR", 0.0, [f"  {error}"]

    release_registers, current_registers = registers[f"{unit}{RELEASE}"], registers[unit]
    added_bits = sorted(current_registers - release_registers)
    notes = [f"  {len(release_registers)} register bits paired by name; added in 1.3: "
             f"{', '.join(added_bits) or 'none'}; flops behind clock gates: "
             f"{gated[f'{unit}{RELEASE}']} in 1.2, {gated[unit]} in 1.3",
             f"  assumption, every cycle: {rule['rule']}"]
    problems = []
    missing = sorted(release_registers - current_registers)
    if missing:
        problems.append(f"  registers of 1.2 with no partner in 1.3: {', '.join(missing[:8])}")
    unexpected = [name for name in added_bits if re.sub(r"\[\d+\]$", "", name) not in rule["added"]]
    if unexpected:
        problems.append(f"  registers of 1.3 that the rule does not add: {', '.join(unexpected[:8])}")
    release_ports = modules[f"{unit}{RELEASE}"]["ports"]
    current_ports = modules[unit]["ports"]
    for name, port in release_ports.items():
        other = current_ports.get(name)
        if other is None or other["direction"] != port["direction"] or len(other["bits"]) != len(port["bits"]):
            problems.append(f"  port {name} of 1.2 has no equal port in 1.3")
    for name in current_ports:
        if name not in release_ports and name.rsplit(".", 1)[0] not in rule["added"]:
            problems.append(f"  port {name} of 1.3 is neither in 1.2 nor of an added register")
    notes.append(f"  undefined constant bits, resolved at their muxes: {undefined[f'{unit}{RELEASE}']} bits in 1.2, "
                 f"{undefined[unit]} in 1.3")
    if undefined[f"{unit}{RELEASE}"] != undefined[unit]:
        problems.append("  the versions differ in their undefined bits")
    for version in (f"{unit}{RELEASE}", unit):
        count = undefined_bits(modules[version])
        if count:
            problems.append(f"  {version} keeps {count} undefined constant bits, which the solver would fix at 0")
    absent = [name for name in rule["added"] if f"{name}.q" not in current_ports]
    if rule["invariant"] and absent:
        notes.append(f"  {', '.join(absent)} is read by nothing in 1.3 and was removed, so no invariant is used")
        rule = dict(rule, invariant=None, holds=None)
    if rule["invariant"]:
        used = read_bits(modules[unit])
        for name in re.findall(r"\{(\w+)\}", rule["holds"]):
            port = current_ports.get(f"{name}.q")
            if port is None or not set(port["bits"]) & used:
                problems.append(f"  the invariant names {name}, which is no register that 1.3 reads")
    if problems:
        return "ERROR", time.monotonic() - started, notes + problems

    try:
        compared_points = {"step": write_wrapper("step", unit, modules, rule, True, work / "step.v"),
                           "reset": write_wrapper("reset", unit, modules, rule, True, work / "reset.v")}
        if rule["invariant"]:
            write_wrapper("step", unit, modules, rule, False, work / "step_bare.v")
    except RuntimeError as error:
        return "ERROR", time.monotonic() - started, notes + [f"  {error}"]

    outputs = [name for name, port in release_ports.items()
               if port["direction"] == "output" and not name.endswith((".d", ".c"))]
    width = sum(len(release_ports[name]["bits"]) for name in outputs)
    notes.append(f"  compared in each step: {len(outputs)} outputs ({width} bits) and the next value of every "
                 f"paired register")
    if rule["invariant"]:
        notes.append(f"  invariant on the added register: {rule['invariant']}")
    else:
        notes.append("  invariant: none, every register of 1.3 has a partner")

    checks = [("assumptions satisfiable", "step", "confine_step", False),
              ("reset step", "reset", "confine_reset", True),
              ("induction step", "step", "confine_step", True)]
    results = {}
    for label, wrapper, top, prove in checks:
        name = "sat_" + label.split()[0]
        verdict, spent, log = run_sat(wrapper, top, name, work, args.seconds, prove)
        results[label] = verdict
        notes.append(f"  {label}: {verdict} in {spent:.1f} s")
        if verdict == "FAIL" and prove:
            points, values = differing(log, compared_points[wrapper])
            notes += [f"    {line}" for line in points[:8]]
            broken = rule["invariant"] and values.get("invariant_next") == "0"
            if broken:
                notes.append(f"    the invariant {rule['invariant']} does not hold in the next state")
            if not points and not broken:
                notes.append(f"    no differing point found in the model (see {work / (name + '.log')})")
        elif verdict in ("ERROR", "TIMEOUT"):
            notes.append(f"    the solver gave no verdict (see {work / (name + '.log')})")
        if verdict != "PASS":
            break

    if rule["invariant"] and all(value == "PASS" for value in results.values()) and len(results) == len(checks):
        verdict, spent, _ = run_sat("step_bare", "confine_step", "sat_bare", work, args.seconds, True)
        meaning = {"FAIL": "fails, so the invariant carries the proof",
                   "PASS": "passes, so the added register does not matter here"}
        notes.append(f"  induction step without the invariant: {meaning.get(verdict, verdict)} ({spent:.1f} s)")

    spent = time.monotonic() - started
    if results.get("assumptions satisfiable") == "FAIL":
        notes.append("    the assumptions exclude every input, so nothing was proved")
        return "ERROR", spent, notes
    for verdict in ("ERROR", "TIMEOUT", "FAIL"):
        if verdict in results.values():
            return verdict, spent, notes
    if len(results) != len(checks):
        return "ERROR", spent, notes
    return "PASS", spent, notes


def apply_patch(patch, tree):
    result = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                             "-d", str(tree), "-i", str(patch.resolve())], text=True, capture_output=True)
    if result.returncode != 0 or list(tree.rglob("*.rej")):
        raise Unreadable(f"the seeded patch did not apply: {' '.join((result.stdout + result.stderr).split())}")


def patched_units(patch):
    return [Path(name).stem for name in re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), re.M)]


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("usage: ")[1])
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--units", default="")
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("--patch", type=Path)
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()
    root = args.root.resolve()
    args.work = args.work.resolve()
    if args.work == root or args.work in root.parents:
        print(f"CONFINE PROOF FAIL: the work folder {args.work} holds the checkout")
        return 1
    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)

    print(f"CONFINE PROOF of {root / 'rtl'} against release 1.2 from the reverse patch, by induction over cycles")
    try:
        release = release_tree(root, root / PATCH, args.work)
        digests = read_digests(root / DIGESTS)
        wrong = [name for name, digest in digests.items() if sha256(release / name) != digest]
        if wrong:
            raise Unreadable(f"the reverse patch does not give release 1.2 for {' '.join(wrong)}")
        changed = [Path(name).stem for name in read_patch(root / PATCH)]
        current = args.work / "release_1_3"
        shutil.copytree(root / "rtl", current / "rtl")
        if args.patch:
            apply_patch(args.patch, current)
        seeded = patched_units(args.patch) if args.patch else []
        args.taps = top_parameter((current / "rtl" / "fermont_dfe.sv").read_text(), "FFE_TAPS")
    except (Unreadable, OSError) as error:
        print(f"CONFINE PROOF FAIL: {error}")
        return 1
    print(f"release 1.2: {len(digests)} files from the reverse patch, all with their release 1.2 digests")
    if args.patch:
        print(f"seeded change: {args.patch.name} on the 1.3 copy of {' '.join(seeded)}")

    units = args.units.split() or changed
    failed = 0
    for unit in units:
        verdict, seconds, notes = prove_unit(unit, release / "rtl", current / "rtl", args)
        if args.expect_fail and unit in seeded:
            good = verdict == "FAIL"
            word = "caught" if good else "NOT CAUGHT"
            print(f"{word} {unit}: the seeded change gave {verdict} in {seconds:.1f} s")
        else:
            good = verdict == "PASS"
            word = "EQUAL" if good else "DIFFERENT" if verdict == "FAIL" else verdict
            print(f"{word} {unit}: {verdict} by induction in {seconds:.1f} s (solver limit {args.seconds} s a run)")
        for line in notes:
            print(line)
        failed += not good
    if args.expect_fail and not set(seeded) & set(units):
        print(f"the seeded change touches no proved unit ({' '.join(seeded) or 'none'})")
        failed += 1
    if args.expect_fail:
        summary = f"seeded change in {' '.join(seeded)} caught, other units proved"
    else:
        summary = "proved equal to release 1.2 under their assumptions"
    print(f"CONFINE PROOF {'PASS' if not failed else 'FAIL'}: {len(units) - failed} of {len(units)} units as "
          f"expected; {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
