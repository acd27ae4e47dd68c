#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

DESIGN = "fermont_dfe"
CLOCK_PORTS = ("clk", "aclk")

# The power table's columns are single precision, so a row's parts add up
# to its total only to about 1e-7. Dynamic power is taken as total less
# leakage, so that the groups add up to the table's total exactly.
ROW_TOLERANCE = 1e-6

# The activity is printed with six significant digits.
PROBABILITY_TOLERANCE = 1e-5

# The power window rarely starts or ends on a clock edge, so a pin's high time
# can hold part of one cycle at each end that no edge in the window samples.
EDGE_ALLOWANCE = 2.0

UNITS = [
    ("u_sequencer", r"u_sequencer\."),
    ("u_sample_fifo", r"u_sample_fifo\."),
    ("u_equalizer.u_ffe", r"u_equalizer\.u_ffe\."),
    ("u_equalizer.u_lms", r"u_equalizer\.u_lms\."),
    ("u_equalizer.u_fbf_slicer", r"u_equalizer\.u_fbf_slicer\."),
    ("u_equalizer.u_coef_store", r"u_equalizer\.u_coef_store\."),
    ("u_equalizer, other", r"u_equalizer\."),
    ("u_decision_out", r"u_decision_out\."),
    ("u_config", r"u_config\."),
    ("u_axil_slave", r"u_axil_slave\."),
    ("clock tree", r"(clkbuf_|clknet_|aclk_delay)"),
    ("repair buffers", r"(rebuffer|hold|fanout|load_slew|split|wire|max_length|input|output)\d+$"),
    ("spares", r"spare_"),
    ("the rest", r""),
]

GROUP_ROWS = [
    ("clock", "Clock (tree buffers and gates)"),
    ("free_tree", "  free tree, port to gates, free registers and SRAMs"),
    ("gates", "  clock gates with their copies"),
    ("gated_tree", "  gated trees below the gates"),
    ("register", "Registers"),
    ("logic", "Logic"),
    ("sram", "SRAMs"),
    ("other", "Ties, decap and antenna cells"),
    ("leakage", "Leakage, every cell"),
    ("total", "Total"),
]

UNIT_COLUMNS = ["register", "logic", "gate", "tree", "sram", "other"]


class InputError(Exception):
    pass


def fail(path, message, line=None):
    where = f"{path}:{line}" if line is not None else str(path)
    raise InputError(f"{where}: {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(path, "missing file")
    return path


# POWER TABLE
def read_instances(path):
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    instances = {}
    with open(need_file(path)) as table:
        first = table.readline().rstrip("\n")
        if first != header:
            fail(path, f"header is '{first}', not the power table's", 1)
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(path, f"{len(fields)} fields where 6 are expected: '{line.rstrip()}'", number)
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(path, f"a power value is not a number: '{line.rstrip()}'", number)
            if not all(math.isfinite(value) for value in values):
                fail(path, f"a power value is not finite: '{line.rstrip()}'", number)
            if fields[0] in instances:
                fail(path, f"instance {fields[0]} appears twice", number)
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE * abs(total) + 1e-15:
                fail(path, f"internal, switching and leakage do not add up to total_w for {fields[0]}", number)
            instances[fields[0]] = {"cell": fields[1], "dynamic": total - leakage, "leakage": leakage,
                                    "total": total}
    if not instances:
        fail(path, "no instance row")
    return instances


# ACTIVITY
# Names are Tcl words in double quotes, with brackets and dollars escaped.
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    applied = False
    with open(need_file(path)) as lines:
        for number, line in enumerate(lines, start=1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                # The closing block only applies the values above.
                rest = line + lines.read()
                if "set_power_pin_activity" not in rest:
                    fail(path, "the closing block does not apply the pin activity", number)
                applied = True
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(path, f"unparsed line '{line}'", number)
            try:
                toggles, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(path, f"activity is not a number: '{line}'", number)
            if toggles < 0 or not 0.0 <= probability <= 1.0:
                fail(path, f"activity out of range: '{line}'", number)
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (toggles, probability)
    if not applied:
        fail(path, "no closing block that applies the activity (file cut short?)")
    if not activity:
        fail(path, "no activity line")
    return activity


def pin_activity(activity, name, path):
    if name not in activity:
        fail(path, f"no activity for {name}")
    return activity[name]


# WORKLOAD RUN
def read_run_log(path):
    patterns = {
        "start_ns": re.compile(r"^FIGURE window_start_ns (\S+)$"),
        "end_ns": re.compile(r"^FIGURE window_end_ns (\S+)$"),
        "rate": re.compile(r"^FIGURE symbol_rate_msps (\S+)$"),
        "window": re.compile(r"^window (\d+) to (\d+) cycles: (\d+) decisions, (\d+) samples offered"),
        "pass": re.compile(r"^BENCH PASS$"),
    }
    found = defaultdict(list)
    with open(need_file(path)) as lines:
        for line in lines:
            for key, pattern in patterns.items():
                match = pattern.match(line.rstrip("\n"))
                if match:
                    found[key].append(match.groups())
    for key, description in [("start_ns", "FIGURE window_start_ns"), ("end_ns", "FIGURE window_end_ns"),
                             ("rate", "FIGURE symbol_rate_msps"), ("window", "window ... decisions line"),
                             ("pass", "BENCH PASS")]:
        if len(found[key]) != 1:
            fail(path, f"{len(found[key])} lines of {description} where one is expected")
    try:
        run = {"start_ns": float(found["start_ns"][0][0]), "end_ns": float(found["end_ns"][0][0]),
               "rate": float(found["rate"][0][0])}
    except ValueError:
        fail(path, "a window figure is not a number")
    first, last, decisions, samples = (int(value) for value in found["window"][0])
    run.update(first_cycle=first, last_cycle=last, decisions=decisions, samples_offered=samples)
    if run["end_ns"] <= run["start_ns"] or decisions <= 0:
        fail(path, "empty window or no decision in it")
    return run


# SIGN-OFF REPORT
def read_report(path):
    try:
        with open(need_file(path)) as text:
            report = json.load(text)
    except json.JSONDecodeError as error:
        fail(path, f"not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(path, "no figures section")
    for key in ("power_mw", "clock_power_mw", "clock_slew_ps"):
        if not isinstance(figures.get(key), (int, float)):
            fail(path, f"no figure {key}")
    return report


# NETLIST
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|([()\[\]{},.;:])|(.)", re.S)


def tokens_of(path):
    with open(need_file(path)) as netlist:
        text = netlist.read()
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        escaped, name, number, mark, other = match.groups()
        if other is not None:
            fail(path, f"unexpected character '{other}'", line)
        if escaped is not None:
            tokens.append(("name", escaped[1:], line))
        elif name is not None:
            tokens.append(("name", name, line))
        elif number is not None:
            tokens.append(("number", number, line))
        elif mark is not None:
            tokens.append(("mark", mark, line))
        line += match.group(0).count("\n")
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            fail(self.path, "the netlist ends inside a statement")
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(self.path, f"expected {value or kind}, found '{token[1]}'", token[2])
        self.index += 1
        return token

    def net(self):
        kind, value, line = self.peek()
        if kind == "number":
            self.index += 1
            return [None]
        if value == "{":
            self.take()
            nets = self.net()
            while self.peek()[1] == ",":
                self.take()
                nets += self.net()
            self.take("mark", "}")
            return nets
        name = self.take("name")[1]
        if self.peek()[1] == "[":
            self.take()
            bit = self.take("number")[1]
            self.take("mark", "]")
            name = f"{name}[{bit}]"
        return [name]

    def module(self):
        cells = {}
        self.take("name", "module")
        self.take("name")
        self.take("mark", "(")
        while self.peek()[1] != ")":
            self.index += 1
        self.take("mark", ")")
        self.take("mark", ";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.index += 1
                break
            if value in ("input", "output", "inout", "wire"):
                while self.peek()[1] != ";":
                    self.index += 1
                self.take("mark", ";")
                continue
            if kind != "name":
                fail(self.path, f"unparsed statement at '{value}'", line)
            cell = value
            self.index += 1
            instance = self.take("name")[1]
            if instance in cells:
                fail(self.path, f"instance {instance} appears twice", line)
            pins = {}
            self.take("mark", "(")
            while self.peek()[1] != ")":
                self.take("mark", ".")
                pin = self.take("name")[1]
                self.take("mark", "(")
                pins[pin] = self.net() if self.peek()[1] != ")" else []
                self.take("mark", ")")
                if self.peek()[1] == ",":
                    self.take()
            self.take("mark", ")")
            self.take("mark", ";")
            cells[instance] = (cell, pins)
        if self.index != len(self.tokens):
            fail(self.path, "text after endmodule", self.tokens[self.index][2])
        if not cells:
            fail(self.path, "no cell instance")
        return cells


# CELL KINDS
def cell_kind(cell):
    if cell.startswith("RM_"):
        return "sram"
    if not cell.startswith("sg13g2_"):
        return None
    base = cell[len("sg13g2_"):]
    if re.match(r"s?lgcp_\d+$", base):
        return "gate"
    if re.match(r"s?df\w*_\d+$", base) or re.match(r"dl[hl]\w*_\d+$", base):
        return "register"
    if re.match(r"(buf|inv)_\d+$", base):
        return "buffer"
    if re.match(r"(tiehi|tielo)$", base):
        return "tie"
    if re.match(r"(decap|fill|antenna|tap)\w*$", base):
        return "physical"
    return "logic"


BUFFER_OUTPUT = {"buf": "X", "inv": "Y"}


def output_net(cell, pins):
    kind = re.match(r"sg13g2_(buf|inv)_", cell).group(1)
    nets = pins.get(BUFFER_OUTPUT[kind], [])
    return nets[0] if len(nets) == 1 else None


# CLOCK NETWORK
def trace_clocks(cells, inputs, path):
    loads = defaultdict(list)
    for instance, (cell, pins) in cells.items():
        if cell not in inputs:
            fail(path, f"cell {cell} of {instance} is in no Liberty read")
        for pin, nets in pins.items():
            if pin not in inputs[cell]:
                continue
            for net in nets:
                if net is not None:
                    loads[net].append((instance, pin))

    owner = {}            # tree buffer or sink -> driving gate copy, None for the free tree
    root = {}             # instance -> clock port
    driver = {}           # clock instance -> net that clocks it
    fanout = {}           # driven net -> its clock loads
    gates, registers, srams, buffers = [], [], [], []
    stray = []
    pending = [(port, port, None) for port in CLOCK_PORTS]
    seen = set()
    while pending:
        net, port, gate = pending.pop()
        if net in seen:
            fail(path, f"clock net {net} is reached twice")
        seen.add(net)
        if not loads[net]:
            fail(path, f"clock net {net} drives nothing")
        fanout[net] = []
        for instance, pin in loads[net]:
            cell, pins = cells[instance]
            kind = cell_kind(cell)
            fanout[net].append(instance)
            driver[instance] = net
            root[instance] = port
            owner[instance] = gate
            if kind == "buffer" and pin == "A":
                out = output_net(cell, pins)
                if out is None:
                    fail(path, f"clock buffer {instance} has no single output net")
                buffers.append(instance)
                pending.append((out, port, gate))
            elif kind == "gate" and pin == "CLK":
                if gate is not None:
                    fail(path, f"clock gate {instance} lies below gate {gate}")
                out = pins.get("GCLK", [None])[0]
                if out is None:
                    fail(path, f"clock gate {instance} has no GCLK net")
                gates.append(instance)
                pending.append((out, port, instance))
            elif kind == "register" and pin == "CLK":
                registers.append(instance)
            elif kind == "sram" and pin == "A_CLK":
                srams.append(instance)
            else:
                stray.append(f"{instance}.{pin} ({cell}) on {net}")
    if stray:
        fail(path, f"{len(stray)} clock loads that are not a buffer input, gate, register or SRAM clock: "
                   + "; ".join(stray[:5]))
    return {"owner": owner, "root": root, "driver": driver, "fanout": fanout, "gates": gates,
            "registers": registers, "srams": srams, "buffers": buffers}


def gate_group(instance):
    return re.sub(r"_copy\d+$", "", instance)


# LIBERTY
def liberty_block(text, start, path, what):
    open_at = text.find("{", start)
    if open_at < 0:
        fail(path, f"no block for {what}")
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    fail(path, f"block of {what} is not closed")


def input_pins(text, path):
    """Input pins and buses of every cell of a Liberty text."""
    header = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{([^{}]*)")
    cells = {}
    cell = None
    for match in header.finditer(text):
        kind, name, head = match.groups()
        if kind == "cell":
            cell = cells.setdefault(name, set())
            continue
        if cell is None:
            continue
        direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
        if direction and direction.group(1) == "input":
            cell.add(re.sub(r"\[.*$", "", name))
    if not cells:
        fail(path, "no cell read")
    return cells


def liberty_groups(text, keyword):
    """Groups of one kind at the top level of a block's text."""
    groups = []
    depth = 0
    for match in re.finditer(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{|[{}]", text):
        if match.group(0) == "}":
            depth -= 1
            continue
        if match.group(0) == "{":
            depth += 1
            continue
        if depth == 0:
            groups.append((match.group(1).strip().strip('"'), liberty_block(text, match.start(), "", keyword),
                           match.start()))
        depth += 1
    return groups


def liberty_numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.replace('"', " ")) if value]


def table_value(block, slew, path, what):
    values = re.search(r"values\s*\(([^;]*)\)\s*;", block, re.S)
    if not values:
        fail(path, f"no values in {what}")
    numbers = liberty_numbers(values.group(1))
    index = re.search(r"index_1\s*\(([^)]*)\)", block)
    if not index:
        if len(numbers) != 1:
            fail(path, f"{what} has no index but {len(numbers)} values")
        return numbers[0]
    points = liberty_numbers(index.group(1))
    if len(points) != len(numbers):
        fail(path, f"{what} is not a one-dimensional table")
    if slew <= points[0]:
        return numbers[0]
    for left in range(len(points) - 1):
        if points[left] <= slew <= points[left + 1]:
            share = (slew - points[left]) / (points[left + 1] - points[left])
            return numbers[left] + share * (numbers[left + 1] - numbers[left])
    return numbers[-1]


def pin_power_groups(text, cell, pin, path, slew=0.0):
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not match:
        fail(path, f"no cell {cell}")
    body = liberty_block(text, match.start(), path, cell)
    blocks = [block for name, block, _ in liberty_groups(body, "pin") if name == pin]
    if len(blocks) != 1:
        fail(path, f"{len(blocks)} pins {pin} in cell {cell}")
    powers = []
    for _, block, _ in liberty_groups(blocks[0], "internal_power"):
        when = re.search(r'when\s*:\s*"([^"]*)"', block)
        energy = {}
        for direction in ("rise_power", "fall_power"):
            found = liberty_groups(block, direction)
            if len(found) != 1:
                fail(path, f"{cell}/{pin}: {len(found)} {direction} tables in one internal_power group")
            energy[direction] = table_value(found[0][1], slew, path, f"{cell}/{pin} {direction}")
        powers.append((when.group(1) if when else "", energy["rise_power"], energy["fall_power"]))
    if not powers:
        fail(path, f"{cell}/{pin} has no internal power")
    return powers


def literals(condition):
    terms = [term.strip() for term in re.split(r"[*&]", condition.strip().strip("()"))]
    result = {}
    for term in terms:
        if not re.match(r"!?\w+$", term):
            return None
        result[term.lstrip("!")] = not term.startswith("!")
    return result


def held_clock_energy(text, cell, slew, path):
    """Energy of the clock pin in one cycle in which the register keeps its
    value: reset released, scan off and D equal to Q."""
    held = []
    for when, rise, fall in pin_power_groups(text, cell, "CLK", path, slew):
        terms = literals(when)
        if terms and terms.get("RESET_B") is True and terms.get("SCE") is False \
                and "D" in terms and terms.get("Q") == terms["D"]:
            held.append(rise + fall)
    if len(held) != 2:
        fail(path, f"{cell}/CLK: {len(held)} internal power groups for a held value, where D=Q=0 and D=Q=1 are expected")
    return sum(held) / 2.0


def sram_clock_energy(text, cell, path):
    energies = {}
    for when, rise, fall in pin_power_groups(text, cell, "A_CLK", path):
        terms = literals(when)
        if terms is None or set(terms) != {"A_MEN", "A_WEN", "A_REN"}:
            fail(path, f"{cell}/A_CLK: when '{when}' does not name A_MEN, A_WEN and A_REN alone")
        state = (terms["A_MEN"], terms["A_WEN"], terms["A_REN"])
        if state in energies:
            fail(path, f"{cell}/A_CLK: state {when} appears twice")
        energies[state] = rise + fall
    if len(energies) != 8:
        fail(path, f"{cell}/A_CLK: {len(energies)} of the 8 enable states have an energy")
    return energies


# SIMULATION COUNTS
def read_counts(path, run, srams):
    state_names = ["000", "001", "010", "011", "100", "101", "110", "111"]
    access = re.compile(r"^SRAM_ACCESS (\S+) edges (\d+) men_wen_ren " + " ".join(
        f"{name} (\\d+)" for name in state_names) + r" high_ns (\S+) (\S+) (\S+)$")
    transfers = re.compile(r"^PORT_TRANSFERS \S+ edges (\d+) words (\d+) samples (\d+) window_ns (\S+) (\S+)$")
    counts = {}
    port = None
    figures = {}
    passed = False
    with open(need_file(path)) as lines:
        for number, line in enumerate(lines, start=1):
            line = line.rstrip("\n")
            if line.startswith("SRAM_ACCESS"):
                match = access.match(line)
                if not match:
                    fail(path, f"unparsed line '{line}'", number)
                name = re.sub(r"^[^.]+\.dut\.", "", match.group(1))
                name = re.sub(r"\.u_access_count$", "", name) + ".u_macro"
                if name in counts:
                    fail(path, f"{name} counted twice", number)
                values = [int(value) for value in match.groups()[1:10]]
                counts[name] = {"edges": values[0],
                                "states": {tuple(bit == "1" for bit in state): count
                                           for state, count in zip(state_names, values[1:])},
                                "high_ns": [float(value) for value in match.groups()[10:]]}
            elif line.startswith("PORT_TRANSFERS"):
                match = transfers.match(line)
                if not match or port is not None:
                    fail(path, f"unparsed or repeated line '{line}'", number)
                port = {"edges": int(match.group(1)), "words": int(match.group(2)),
                        "samples": int(match.group(3)), "from_ns": float(match.group(4)),
                        "to_ns": float(match.group(5))}
            elif line.startswith("FIGURE window_"):
                key, value = line.split()[1:3]
                figures[key] = float(value)
            elif line == "BENCH PASS":
                passed = True
    if not passed:
        fail(path, "the workload run did not end on BENCH PASS")
    if port is None:
        fail(path, "no PORT_TRANSFERS line")
    for key, expected in (("window_start_ns", run["start_ns"]), ("window_end_ns", run["end_ns"])):
        if figures.get(key) != expected:
            fail(path, f"the simulation's {key} is {figures.get(key)}, the sign-off run's {expected}: "
                       "not the same workload")
    if (port["from_ns"], port["to_ns"]) != (run["start_ns"], run["end_ns"]):
        fail(path, f"counted over {port['from_ns']} to {port['to_ns']} ns, not the power window")
    missing = sorted(set(srams) - set(counts))
    extra = sorted(set(counts) - set(srams))
    if missing or extra:
        fail(path, f"SRAMs without a count: {missing}; counts without an SRAM: {extra}")
    return counts, port


# SRAM ACCESSES
SRAM_RULES = {
    "inverted": "A_WEN = write, A_REN = ~write, A_MEN = enable & ~scan_en: "
                "writes = P(A_WEN), reads = P(A_MEN) - P(A_WEN)",
    "gated": "A_WEN = write, A_REN = enable & ~write, A_MEN = enable & ~scan_en: "
             "writes = P(A_WEN), reads = P(A_REN)",
}


def sram_rule(men, wen, ren, wanted, name, path):
    fits = {
        "inverted": abs(wen + ren - 1.0) <= PROBABILITY_TOLERANCE and men >= wen - PROBABILITY_TOLERANCE,
        "gated": abs(men - wen - ren) <= PROBABILITY_TOLERANCE,
    }
    if wanted != "auto":
        if not fits[wanted]:
            fail(path, f"{name}: P(A_MEN) {men}, P(A_WEN) {wen}, P(A_REN) {ren} do not fit the {wanted} rule")
        return wanted
    fitting = [rule for rule, fit in fits.items() if fit]
    if not fitting:
        fail(path, f"{name}: P(A_MEN) {men}, P(A_WEN) {wen}, P(A_REN) {ren} fit neither wrapper rule")
    # Both fit only with the SRAM enabled in every cycle, where both give the
    # same reads.
    return fitting[0] if len(fitting) == 1 else "both"


def independent(probabilities, state):
    result = 1.0
    for probability, high in zip(probabilities, state):
        result *= probability if high else 1.0 - probability
    return result


# REPORT
def mw(watts):
    text = f"{watts * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def uw(watts):
    text = f"{watts * 1e6:.1f}"
    return "0.0" if text == "-0.0" else text


def share(part, whole):
    text = f"{100 * part / whole:.1f}%"
    return "0.0%" if text == "-0.0%" else text


def text_table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = ["  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))) for row in [headers] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def rst_table(title, headers, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        for column, cell in enumerate(row):
            text = str(cell).strip() or " "
            lines.append(f"   {'* -' if column == 0 else '  -'} {text}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off run on the workload.")
    parser.add_argument("build", nargs="?", default="build", help="build folder (default build)")
    parser.add_argument("--counts", help="SRAM access counts of the simulation (default BUILD/power/sram_counts.log)")
    parser.add_argument("--out", default="build/power", help="folder for breakdown.txt and breakdown.rst")
    parser.add_argument("--lib", help="typical standard-cell Liberty (default: the flow platform's)")
    parser.add_argument("--sram-rule", choices=["auto", "inverted", "gated"], default="auto",
                        help="how the SRAM wrapper drives A_REN: ~write (inverted) or enable & ~write (gated)")
    parser.add_argument("--rst-gates", type=int, default=20, help="gates in the reStructuredText table")
    args = parser.parse_args()

    outputs = [os.path.join(args.out, name) for name in ("breakdown.txt", "breakdown.rst")]
    for output in outputs:
        if os.path.exists(output):
            os.remove(output)
    try:
        report_lines, rst_parts = breakdown(args)
    except InputError as error:
        print(f"power breakdown: FAIL {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(outputs[0], "w") as text:
        text.write("\n".join(report_lines) + "\n")
    with open(outputs[1], "w") as text:
        text.write("\n\n".join(rst_parts) + "\n")
    print("\n".join(report_lines))
    print(f"power breakdown: PASS, written to {args.out}/breakdown.txt and breakdown.rst")
    return 0


def breakdown(args):
    build = args.build
    signoff = os.path.join(build, "signoff", DESIGN)
    paths = {
        "instances": os.path.join(signoff, "power", "instances.tsv"),
        "activity": os.path.join(signoff, "activity", "activity.tcl"),
        "run": os.path.join(signoff, "activity", "run.log"),
        "report": os.path.join(signoff, "report.json"),
        "sram_lib": os.path.join(signoff, "power", "macro0.lib"),
        "netlist": os.path.join(build, "flow", "final.v"),
        "counts": args.counts or os.path.join(build, "power", "sram_counts.log"),
    }
    if args.lib:
        paths["lib"] = args.lib
    elif os.environ.get("FLOW_HOME"):
        paths["lib"] = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib",
                                    "sg13g2_stdcell_typ_1p20V_25C.lib")
    else:
        raise InputError("no --lib given and FLOW_HOME is not set")
    for path in paths.values():
        need_file(path)

    instances = read_instances(paths["instances"])
    activity = read_activity(paths["activity"])
    run = read_run_log(paths["run"])
    report = read_report(paths["report"])
    cells = Parser(paths["netlist"]).module()

    # INSTANCES AGAINST THE NETLIST
    for instance, (cell, _) in cells.items():
        if instance not in instances:
            fail(paths["instances"], f"netlist instance {instance} has no power row")
        if instances[instance]["cell"] != cell:
            fail(paths["instances"], f"{instance} is {instances[instance]['cell']} here and {cell} in the netlist")
    for instance, row in instances.items():
        kind = cell_kind(row["cell"])
        if kind is None:
            fail(paths["instances"], f"{instance}: cell {row['cell']} is neither a kit cell nor an SRAM")
        if instance not in cells and kind != "physical":
            fail(paths["instances"], f"{instance} ({row['cell']}) is not in the netlist {paths['netlist']}")

    total = sum(row["total"] for row in instances.values())
    if abs(total * 1e3 - report["figures"]["power_mw"]) > 1e-6 * report["figures"]["power_mw"]:
        fail(paths["report"], f"power_mw {report['figures']['power_mw']} differs from the table's sum {total * 1e3}")

    # WINDOW
    window_ns = run["end_ns"] - run["start_ns"]
    clock_rate = {port: pin_activity(activity, port, paths["activity"])[0] / 2.0 for port in CLOCK_PORTS}
    cycles = window_ns * 1e-9 * clock_rate["clk"]

    # CLOCK NETWORK
    cell_text = open(paths["lib"]).read()
    sram_text = open(paths["sram_lib"]).read()
    inputs = input_pins(cell_text, paths["lib"])
    inputs.update(input_pins(sram_text, paths["sram_lib"]))
    clocks = trace_clocks(cells, inputs, paths["netlist"])
    owner = clocks["owner"]
    tree_buffers = set(clocks["buffers"])
    gate_cells = set(clocks["gates"])

    def group_of(instance):
        kind = cell_kind(instances[instance]["cell"])
        if instance in gate_cells:
            return "gates"
        if instance in tree_buffers:
            return "free_tree" if owner[instance] is None else "gated_tree"
        if kind in ("tie", "physical"):
            return "other"
        if kind == "gate":
            fail(paths["netlist"], f"clock gate {instance} is not on a clock net")
        return "logic" if kind == "buffer" else kind

    # GROUPS
    groups = defaultdict(float)
    counts_by_group = defaultdict(int)
    for instance, row in instances.items():
        group = group_of(instance)
        groups[group] += row["dynamic"]
        groups["leakage"] += row["leakage"]
        counts_by_group[group] += 1
    groups["clock"] = groups["free_tree"] + groups["gates"] + groups["gated_tree"]
    clock_total = sum(instances[instance]["total"] for instance in tree_buffers | gate_cells)
    counts_by_group["clock"] = counts_by_group["free_tree"] + counts_by_group["gates"] + counts_by_group["gated_tree"]
    counts_by_group["leakage"] = counts_by_group["total"] = len(instances)
    groups["total"] = sum(groups[key] for key in ("clock", "register", "logic", "sram", "other", "leakage"))
    if abs(groups["total"] - total) > 1e-9 * total:
        fail(paths["instances"], f"groups add up to {groups['total']} W, the table to {total} W")

    # UNITS
    unit_patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    units = {name: defaultdict(float) for name, _ in UNITS}
    unit_of = {}
    for instance, row in instances.items():
        name = next(name for name, pattern in unit_patterns if pattern.match(instance))
        unit_of[instance] = name
        group = group_of(instance)
        column = {"free_tree": "tree", "gated_tree": "tree", "gates": "gate"}.get(group, group)
        units[name][column] += row["dynamic"]
        units[name]["leakage"] += row["leakage"]
        units[name]["total"] += row["total"]
        units[name]["cells"] += 1
    if abs(sum(unit["total"] for unit in units.values()) - total) > 1e-9 * total:
        fail(paths["instances"], "units do not add up to the table's total")
    tree_outside = sorted(buffer for buffer in tree_buffers if unit_of[buffer] != "clock tree")
    named_off_tree = sorted(instance for instance in instances
                            if unit_of[instance] == "clock tree" and instance not in tree_buffers)

    # SRAMS
    sram_cells = {instances[sram]["cell"] for sram in clocks["srams"]}
    sram_energy = {cell: sram_clock_energy(sram_text, cell, paths["sram_lib"]) for cell in sram_cells}
    sim_counts, transfers = read_counts(paths["counts"], run, clocks["srams"])
    if abs(transfers["edges"] - cycles) > 1.0:
        fail(paths["counts"], f"{transfers['edges']} clk edges counted where the activity gives {cycles:.2f} cycles")

    sram_rows = []
    for sram in sorted(clocks["srams"]):
        name = sram[:-len(".u_macro")] if sram.endswith(".u_macro") else sram
        men, wen, ren = (pin_activity(activity, f"{sram}.{pin}", paths["activity"])[1]
                         for pin in ("A_MEN", "A_WEN", "A_REN"))
        clock_toggles = pin_activity(activity, f"{sram}.A_CLK", paths["activity"])[0]
        sram_cycles = window_ns * 1e-9 * clock_toggles / 2.0
        rule = sram_rule(men, wen, ren, args.sram_rule, sram, paths["activity"])
        writes_per_cycle = wen
        reads_per_cycle = ren if rule == "gated" else men - wen
        counted = sim_counts[sram]
        states = counted["states"]
        exact_writes = states[(True, True, False)] + states[(True, True, True)]
        exact_reads = states[(True, False, True)] + states[(True, True, True)]
        if counted["edges"] != transfers["edges"]:
            fail(paths["counts"], f"{sram}: {counted['edges']} edges counted, {transfers['edges']} at the ports")
        for pin, probability, high in zip(("A_MEN", "A_WEN", "A_REN"), (men, wen, ren), counted["high_ns"]):
            if abs(probability * window_ns - high) > PROBABILITY_TOLERANCE * window_ns:
                fail(paths["counts"], f"{sram}.{pin} is high {high} ns in the simulation and "
                                      f"{probability * window_ns:.4f} ns by the activity")
        unenabled = sum(count for state, count in states.items() if not state[0] and state[1])
        for kind, derived, exact in (("writes", writes_per_cycle * sram_cycles, exact_writes),
                                     ("reads", reads_per_cycle * sram_cycles, exact_reads)):
            if abs(derived - exact) >= EDGE_ALLOWANCE:
                fail(paths["counts"], f"{sram}: {kind} {derived:.2f} from the activity against {exact} counted "
                                      f"({unenabled} edges with A_WEN high and A_MEN low)")
        energy = sram_energy[instances[sram]["cell"]]
        signoff_clock = clock_toggles / 2.0 * sum(independent((men, wen, ren), state) * value * 1e-12
                                                  for state, value in energy.items())
        exact_clock = sum(states[state] * value * 1e-12 for state, value in energy.items()) / (window_ns * 1e-9)
        # The same accesses with A_REN driven by the other rule, as sign-off
        # would take them.
        other_ren = reads_per_cycle if rule == "inverted" else 1.0 - wen
        other_clock = clock_toggles / 2.0 * sum(independent((men, wen, other_ren), state) * value * 1e-12
                                                for state, value in energy.items())
        other_exact = 0.0
        for (enabled, write, read), count in states.items():
            other_read = (not write) if rule == "gated" else (enabled and not write)
            other_exact += count * energy[(enabled, write, other_read if not (write and read) else read)] * 1e-12
        other_exact /= window_ns * 1e-9
        power = instances[sram]["total"]
        sram_rows.append({
            "name": name, "power": power, "rule": rule, "men": men, "wen": wen, "ren": ren,
            "writes_per_cycle": writes_per_cycle, "reads_per_cycle": reads_per_cycle,
            "writes": writes_per_cycle * sram_cycles, "reads": reads_per_cycle * sram_cycles,
            "exact_writes": exact_writes, "exact_reads": exact_reads, "both": states[(True, True, True)],
            "unenabled": unenabled,
            "signoff_clock": signoff_clock, "exact_clock": exact_clock, "other_clock": other_clock, "other_exact": other_exact,
            "exact_power": power - signoff_clock + exact_clock,
            "write_energy": energy[(True, True, False)], "read_energy": energy[(True, False, True)],
            "both_energy": energy[(True, True, True)],
        })
    fifo = [row for row in sram_rows if row["name"].startswith("u_sample_fifo.")]
    coef = [row for row in sram_rows if row["name"].startswith("u_equalizer.u_coef_store.")]
    if len(fifo) != 2 or len(coef) != 5:
        fail(paths["netlist"], f"{len(fifo)} FIFO and {len(coef)} coefficient SRAMs where 2 and 5 are expected")

    # CLOCK GATES
    slew_ns = report["figures"]["clock_slew_ps"] / 1000.0
    register_cells = {instances[register]["cell"] for register in clocks["registers"]}
    clock_energy = {cell: held_clock_energy(cell_text, cell, slew_ns, paths["lib"]) for cell in sorted(register_cells)}

    fanout = clocks["fanout"]
    net_of_buffer = {}
    for buffer in tree_buffers:
        net_of_buffer[buffer] = output_net(*cells[buffer])

    # Each free-tree buffer's sinks below it, as gate groups and other sinks.
    below = {}

    def sinks_below(buffer):
        if buffer in below:
            return below[buffer]
        found = set()
        stack = [buffer]
        while stack:
            current = stack.pop()
            for load in fanout[net_of_buffer[current]]:
                if load in gate_cells:
                    found.add(gate_group(load))
                elif load in tree_buffers:
                    stack.append(load)
                else:
                    found.add(None)
        below[buffer] = frozenset(found)
        return below[buffer]

    free_buffers = [buffer for buffer in tree_buffers if owner[buffer] is None]
    exclusive = {}
    for buffer in free_buffers:
        found = sinks_below(buffer)
        if len(found) == 1 and None not in found:
            exclusive[buffer] = next(iter(found))

    gate_stats = defaultdict(lambda: {"copies": [], "registers": [], "srams": [], "tree": 0.0, "tree_cells": 0,
                                      "exclusive": 0.0, "exclusive_cells": 0, "share": 0.0})
    for gate in clocks["gates"]:
        gate_stats[gate_group(gate)]["copies"].append(gate)
    for register in clocks["registers"]:
        if owner[register] is not None:
            gate_stats[gate_group(owner[register])]["registers"].append(register)
    for sram in clocks["srams"]:
        if owner[sram] is not None:
            gate_stats[gate_group(owner[sram])]["srams"].append(sram)
    for buffer in tree_buffers:
        if owner[buffer] is not None:
            stats = gate_stats[gate_group(owner[buffer])]
            stats["tree"] += instances[buffer]["total"]
            stats["tree_cells"] += 1
    for buffer, group in exclusive.items():
        gate_stats[group]["exclusive"] += instances[buffer]["total"]
        gate_stats[group]["exclusive_cells"] += 1
    for buffer in free_buffers:
        if buffer in exclusive:
            continue
        loads = fanout[net_of_buffer[buffer]]
        for load in loads:
            group = gate_group(load) if load in gate_cells else exclusive.get(load)
            if group is not None:
                gate_stats[group]["share"] += instances[buffer]["total"] / len(loads)

    gate_rows = []
    for group, stats in gate_stats.items():
        copies = stats["copies"]
        clock_port = clocks["root"][copies[0]]
        duties = [pin_activity(activity, f"{copy}.GATE", paths["activity"])[1] for copy in copies]
        gated_rate = [pin_activity(activity, f"{copy}.GCLK", paths["activity"])[0] / 2.0 for copy in copies]
        enables = {tuple(pin_activity(activity, f"{copy}.GATE", paths["activity"])) for copy in copies}
        saves = 0.0
        for register in stats["registers"]:
            rate = pin_activity(activity, f"{register}.CLK", paths["activity"])[0] / 2.0
            saves += clock_energy[instances[register]["cell"]] * 1e-12 * (clock_rate[clock_port] - rate)
        latch = sum(instances[copy]["total"] for copy in copies)
        costs = latch + stats["exclusive"] + stats["share"]
        unit = next(name for name, pattern in unit_patterns if pattern.match(group))
        gate_rows.append({
            "group": group, "unit": unit, "port": clock_port, "copies": len(copies), "registers": len(stats["registers"]),
            "srams": len(stats["srams"]), "duty": max(duties), "duty_spread": max(duties) - min(duties),
            "enables": enables, "clock_duty": sum(gated_rate) / len(gated_rate) / clock_rate[clock_port],
            "saves": saves, "latch": latch, "exclusive": stats["exclusive"],
            "exclusive_cells": stats["exclusive_cells"], "share": stats["share"], "costs": costs,
            "net": saves - costs, "tree": stats["tree"], "tree_cells": stats["tree_cells"],
        })
    gate_rows.sort(key=lambda row: (row["net"], row["group"]))

    merge = defaultdict(list)
    for row in gate_rows:
        if len(row["enables"]) == 1:
            merge[(row["unit"], next(iter(row["enables"])))].append(row)
    merge_sets = {"shared": [], "siblings": [], "idle": []}
    for (_, (toggles, duty)), rows_ in merge.items():
        if len(rows_) < 2:
            continue
        # Gates that never open or never close in the window are equal by
        # idling, and copies of one generate loop (per channel, per entry) by
        # the workload's symmetry, which does not make their enables one.
        if toggles == 0:
            kind = "idle"
        elif len({re.sub(r"\[\d+\]", "[]", row["group"]) for row in rows_}) == 1:
            kind = "siblings"
        else:
            kind = "shared"
        merge_sets[kind].append(rows_)

    # WRITE-UP
    lines, rst = [], []
    source = (f"Generated by scripts/power_breakdown.py from the build folder {os.path.abspath(build)} "
              f"(sign-off verdict {report.get('verdict')}, power check on the workload run).")
    lines += [source, ""]
    rst.append(f".. {source}")
    lines += [f"Window {run['start_ns']} to {run['end_ns']} ns ({window_ns:.1f} ns, {cycles:.1f} clk cycles at "
              f"{clock_rate['clk'] / 1e6:.3f} MHz by the activity); the bench's window is cycles "
              f"{run['first_cycle']} to {run['last_cycle']} with {run['decisions']} decisions and "
              f"{run['samples_offered']} samples offered; {run['rate']} Msym/s.",
              f"Power table total {mw(total)} mW; sign-off's report gives {report['figures']['power_mw']:.3f} mW, "
              f"and clock {report['figures']['clock_power_mw']:.3f} mW by its own grouping, against "
              f"{mw(clock_total)} mW here for the clock group with its leakage.", ""]

    # groups
    headers = ["Group", "Cells", "Power (mW)", "Share"]
    rows = [[label, counts_by_group[key], mw(groups[key]), share(groups[key], total)] for key, label in GROUP_ROWS]
    lines += ["POWER BY GROUP", "Dynamic power (internal and switching) by group, leakage of every cell apart.",
              text_table(headers, rows), ""]
    rst.append(rst_table("Power by group, workload", headers,
                         [["Clock, " + row[0].strip() if row[0].startswith("  ") else row[0]] + row[1:]
                          for row in rows]))

    # units
    headers = ["Unit", "Cells", "Registers", "Logic", "Clock gates", "Tree buffers", "SRAMs", "Other",
               "Leakage", "Total (mW)"]
    rows = [[name, int(unit["cells"])] + [mw(unit[column]) for column in UNIT_COLUMNS]
            + [mw(unit["leakage"]), mw(unit["total"])]
            for name, unit in units.items() if unit["cells"]]
    lines += ["POWER BY UNIT", "Dynamic power in mW, by cell kind; tree buffers are those on a clock net.",
              text_table(headers, rows)]
    lines.append(f"Tree buffers outside the clock-tree names: {len(tree_outside)}"
                 + (f" ({', '.join(tree_outside[:5])})" if tree_outside else "")
                 + f"; clock-tree names off the clock nets: {len(named_off_tree)}"
                 + (f" ({', '.join(named_off_tree[:5])})" if named_off_tree else ""))
    rest = defaultdict(lambda: [0, 0.0])
    for instance, unit in unit_of.items():
        if unit == "the rest":
            key = re.sub(r"\d+", "N", instance)
            rest[key][0] += 1
            rest[key][1] += instances[instance]["total"]
    lines.append("The rest: " + "; ".join(f"{key} {count} cells {mw(power)} mW" for key, (count, power)
                                          in sorted(rest.items(), key=lambda item: -item[1][1])[:8]))
    lines.append("")
    rst.append(rst_table("Power by unit, workload (mW)", headers, rows))

    # srams
    fifo_writes = sum(row["exact_writes"] for row in fifo)
    fifo_reads = sum(row["exact_reads"] for row in fifo)
    coef_writes = sum(row["exact_writes"] for row in coef) / len(coef)
    coef_reads = sum(row["exact_reads"] for row in coef) / len(coef)
    rules = sorted({row["rule"] for row in sram_rows})
    lines += ["SRAM ACCESSES",
              "Wrapper rule found in the activity: " + ", ".join(rules) + ". "
              + " ".join(f"{rule}: {SRAM_RULES[rule]}." for rule in rules if rule in SRAM_RULES),
              "A write is counted where A_MEN and A_WEN are high at a clk edge in the window, a read where A_MEN "
              "and A_REN are; the activity's counts are the probability times the window's cycles.",
              "Simulation counts: the workload on the RTL with a counter bound into each SRAM wrapper over the "
              "same window; every high time agrees with the activity, and every count within "
              f"{EDGE_ALLOWANCE:g} of the activity's (partial cycles at the ends of the window).", ""]
    headers = ["SRAM", "Power (mW)", "Writes/cycle", "Reads/cycle", "Writes", "Reads", "Writes, sim",
               "Reads, sim", "Writes/decision", "Reads/decision"]
    rows = [[row["name"], mw(row["power"]), f"{row['writes_per_cycle']:.4f}", f"{row['reads_per_cycle']:.4f}",
             f"{row['writes']:.1f}", f"{row['reads']:.1f}", row["exact_writes"], row["exact_reads"],
             f"{row['exact_writes'] / run['decisions']:.4f}", f"{row['exact_reads'] / run['decisions']:.4f}"]
            for row in sram_rows]
    lines += [text_table(headers, rows), ""]
    rst.append(rst_table("SRAM accesses over the workload's window", headers, rows))

    write_energy = sram_rows[0]["write_energy"] * 1e-12
    read_energy = sram_rows[0]["read_energy"] * 1e-12

    def excess(count, least_count, energy, memories):
        return mw(max(count - least_count, 0.0) * energy * memories / (window_ns * 1e-9))

    least = [["FIFO pair, writes", f"{fifo_writes}", f"{fifo_writes / transfers['samples']:.3f} per sample",
              f"{transfers['samples'] / 3:.0f}", "1/3 per sample",
              excess(fifo_writes, transfers["samples"] / 3, write_energy, 1)],
             ["FIFO pair, reads", f"{fifo_reads}", f"{fifo_reads / run['decisions']:.3f} per decision",
              f"{run['decisions'] / 3:.0f}", "1/3 per decision",
              excess(fifo_reads, run["decisions"] / 3, read_energy, 1)],
             ["Coefficient word, writes", f"{coef_writes:g}", f"{coef_writes / run['decisions']:.4f} per decision",
              f"{run['decisions'] / 64:.0f}", "1 per switch, 1/64 per decision with full chunks",
              excess(coef_writes, run["decisions"] / 64, write_energy, len(coef))],
             ["Coefficient word, reads", f"{coef_reads:g}", f"{coef_reads / run['decisions']:.4f} per decision",
              f"{run['decisions'] / 64:.0f}", "1 per switch, 1/64 per decision with full chunks",
              excess(coef_reads, run["decisions"] / 64, read_energy, len(coef))]]
    headers = ["Accesses", "Window", "Rate", "Least in window", "Least", "Excess at A_CLK (mW)"]
    lines += [f"Against the least that the architecture needs ({transfers['samples']} samples transferred and "
              f"{run['decisions']} decisions in the window); the excess is the accesses above the least at the "
              "Liberty's A_CLK energy of a write or a read, over the window:", text_table(headers, least), ""]
    rst.append(rst_table("SRAM accesses against the least", headers, least))

    other = "gated" if rules == ["inverted"] else "inverted" if rules == ["gated"] else "other"
    headers = ["SRAM", "Sign-off power (mW)", "A_CLK part, sign-off (mW)", "A_CLK part, exact counts (mW)",
               "Power with exact counts (mW)", f"A_CLK part, {other} rule, sign-off (mW)",
               f"A_CLK part, {other} rule, exact counts (mW)"]
    rows = [[row["name"], mw(row["power"]), mw(row["signoff_clock"]), mw(row["exact_clock"]),
             mw(row["exact_power"]), mw(row["other_clock"]), mw(row["other_exact"])] for row in sram_rows]
    rows.append(["all seven"] + [mw(sum(row[key] for row in sram_rows))
                                 for key in ("power", "signoff_clock", "exact_clock", "exact_power", "other_clock",
                                             "other_exact")])
    energy = sram_rows[0]
    lines += [f"Sign-off's A_CLK energy follows the Liberty's when-conditions (write {energy['write_energy']:.1f} pJ, "
              f"read {energy['read_energy']:.1f} pJ, both {energy['both_energy']:.1f} pJ per access) with A_MEN, "
              "A_WEN and A_REN taken as independent; the exact figure takes each state's count at the clk edges "
              "of the simulation. The rest of each SRAM's power is left as sign-off gives it. The last two columns "
              "take the same accesses with A_REN driven by the other wrapper rule, as sign-off would take them and "
              "by the counts (only the idle state changes).",
              text_table(headers, rows), ""]
    rst.append(rst_table("SRAM clock-pin power, independent pins against exact counts", headers, rows))

    # gates
    energy_text = ", ".join(f"{cell} {value * 1000:.2f} fJ" for cell, value in clock_energy.items())
    lines += ["CLOCK GATES",
              f"Saves: register CLK-pin internal energy per cycle with the value held (RESET_B high, SCE low, D "
              f"equal to Q, mean of the two cases, rise plus fall at the sign-off clock slew of "
              f"{slew_ns * 1000:.1f} ps): {energy_text}, times the clock cycles that the gate removes "
              "at each register's own CLK pin.",
              "Costs: the copies' total power, the free-tree buffers whose whole fanout lies below the group's "
              "copies, and of each other free-tree buffer that drives a copy or such a buffer the share of its "
              "loads that serve the group. The gated tree below the copies is given apart and is not in the net.",
              ""]
    headers = ["Gate", "Copies", "Registers", "Enable duty", "Clock duty", "Saves (uW)", "Latches (uW)",
               "Tree above (uW)", "Net (uW)", "Gated tree (uW)"]

    def gate_row(row):
        duty = f"{row['duty']:.4f}" + (f" (copies differ by {row['duty_spread']:.4f})" if row["duty_spread"] > 0 else "")
        return [row["group"], row["copies"], row["registers"], duty, f"{row['clock_duty']:.4f}",
                uw(row["saves"]), uw(row["latch"]), uw(row["exclusive"] + row["share"]), uw(row["net"]),
                uw(row["tree"])]

    rows = [gate_row(row) for row in gate_rows]
    negative = [row for row in gate_rows if row["net"] < 0]
    high = [row for row in gate_rows if row["duty"] > 0.8]
    summary = [
        ["All gates", len(gate_rows), sum(row["copies"] for row in gate_rows),
         uw(sum(row["saves"] for row in gate_rows)), uw(sum(row["costs"] for row in gate_rows)),
         uw(sum(row["net"] for row in gate_rows))],
        ["Net benefit below zero", len(negative), sum(row["copies"] for row in negative),
         uw(sum(row["saves"] for row in negative)), uw(sum(row["costs"] for row in negative)),
         uw(sum(row["net"] for row in negative))],
        ["Enable duty above 0.8", len(high), sum(row["copies"] for row in high),
         uw(sum(row["saves"] for row in high)), uw(sum(row["costs"] for row in high)),
         uw(sum(row["net"] for row in high))],
    ]
    for kind, label in (("shared", "different gates"), ("siblings", "copies of one generate loop"),
                        ("idle", "idle in the window")):
        sets = merge_sets[kind]
        summary.append([f"Equal enable duty and toggles in one unit, {label} ({len(sets)} sets)",
                        sum(len(rows_) for rows_ in sets), sum(row["copies"] for rows_ in sets for row in rows_),
                        uw(sum(row["saves"] for rows_ in sets for row in rows_)),
                        uw(sum(row["costs"] for rows_ in sets for row in rows_)),
                        uw(sum(row["net"] for rows_ in sets for row in rows_))])
    summary_headers = ["Gates", "Groups", "Cells", "Saves (uW)", "Costs (uW)", "Net (uW)"]
    lines += [text_table(summary_headers, summary), ""]
    extra_copies = [copy for row in gate_rows for copy in gate_stats[row["group"]]["copies"][1:]]
    lines += [f"Free tree: {len(free_buffers)} buffers, {mw(groups['free_tree'])} mW, of which "
              f"{mw(sum(row['exclusive'] + row['share'] for row in gate_rows))} mW (with leakage) serve gate copies: "
              f"{sum(1 for buffer in free_buffers if buffer in exclusive)} buffers below one gate group alone and "
              "the shares of the buffers that drive copies.",
              f"Copies beyond the first of each group: {len(extra_copies)} cells, "
              f"{mw(sum(instances[copy]['total'] for copy in extra_copies))} mW.",
              f"Gated trees: {len(tree_buffers) - len(free_buffers)} buffers; "
              f"{len(gate_rows)} gate groups with {len(clocks['gates'])} cells; "
              f"{sum(1 for register in clocks['registers'] if owner[register] is None)} free registers and "
              f"{sum(1 for sram in clocks['srams'] if owner[sram] is None)} free SRAMs.",
              f"Copies with different enable duty: {sum(1 for row in gate_rows if row['duty_spread'] > 0)} groups; "
              f"SRAM clocks below a gate, which the savings leave out: {sum(row['srams'] for row in gate_rows)}.",
              ""]
    lines += ["All gates, by net benefit:", text_table(headers, rows), ""]
    def merged_names(rows_):
        names = defaultdict(int)
        for row in rows_:
            name = row["group"][len(row["unit"]) + 1:] if row["group"].startswith(row["unit"] + ".") else row["group"]
            names[re.sub(r"\[\d+\]", "[N]", name)] += 1
        return ", ".join(f"{name} x{count}" if count > 1 else name for name, count in sorted(names.items()))

    for kind, label in (("shared", "different gates, candidates to merge"),
                        ("siblings", "copies of one generate loop, equal by the workload's symmetry"),
                        ("idle", "idle in the window")):
        lines.append(f"Sets with equal enable duty and toggle rate in one unit, {label}:")
        for rows_ in merge_sets[kind]:
            toggles, duty = next(iter(rows_[0]["enables"]))
            lines.append(f"  {rows_[0]['unit']}, duty {duty}, {toggles:g} toggles/s, "
                         f"{sum(row['registers'] for row in rows_)} registers, "
                         f"latches {uw(sum(row['latch'] for row in rows_))} uW: {merged_names(rows_)}")
        lines.append("")
    merge_rows = [[rows_[0]["unit"], f"{next(iter(rows_[0]['enables']))[1]:.4g}", merged_names(rows_),
                   sum(row["registers"] for row in rows_), sum(row["copies"] for row in rows_),
                   uw(sum(row["latch"] for row in rows_))] for rows_ in merge_sets["shared"]]
    merge_headers = ["Unit", "Enable duty", "Gates", "Registers", "Gate cells", "Latches (uW)"]
    rst.append(rst_table("Clock gates, totals", summary_headers, summary))
    rst.append(rst_table("Different gates with equal enable duty and toggle rate in one unit", merge_headers,
                         merge_rows))
    rst.append(rst_table(f"Clock gates, the {min(args.rst_gates, len(rows))} of lowest net benefit", headers,
                         rows[:args.rst_gates]))
    return lines, rst


if __name__ == "__main__":
    sys.exit(main())
