#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
BUFFER_CELL = re.compile(r"^sg13g2_(buf|clkbuf|dlygate\w*)_\d+$")
INVERTER_CELL = re.compile(r"^sg13g2_(inv|clkinv)_\d+$")
SCAN_FLOP_CELL = re.compile(r"^sg13g2_sdf\w+$")
FLOP_CELL = re.compile(r"^sg13g2_s?df\w+$")
# Spare flops for metal-only changes are on no chain until a change connects
# their output; a spare flop in use is scanned like any other.
SPARE_PREFIX = "spare_"
SRAM_CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 30]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:], line
        elif kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


# NETLIST
# Only the subset that the layout tool writes is read: declarations, plain
# assignments and cell instances with named pins. Anything else stops the
# trace rather than being skipped.
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.stream = list(tokens(handle.read()))
        self.index = 0
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.module = None
        self.read_module()
        self.loads = {}
        for instance, pins in self.pins.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net is not None:
                        self.loads.setdefault(self.root(net), []).append((instance, pin))

    def peek(self):
        if self.index >= len(self.stream):
            raise NetlistError("unexpected end of file")
        return self.stream[self.index]

    def take(self, value=None):
        kind, text, line = self.peek()
        if value is not None and text != value:
            raise NetlistError(f"line {line}: expected '{value}', found '{text}'")
        self.index += 1
        return kind, text, line

    def take_name(self):
        kind, text, line = self.take()
        if kind != "name":
            raise NetlistError(f"line {line}: expected a name, found '{text}'")
        return text

    def read_module(self):
        self.take("module")
        self.module = self.take_name()
        while self.take()[1] != ";":
            pass
        while True:
            kind, text, line = self.peek()
            if text == "endmodule":
                self.take()
                break
            if text in ("input", "output", "inout", "wire"):
                while self.take()[1] != ";":
                    pass
            elif text == "assign":
                self.take()
                target = self.read_net_list()
                self.take("=")
                source = self.read_net_list()
                self.take(";")
                if len(target) != 1 or len(source) != 1:
                    raise NetlistError(f"line {line}: an assignment of more than one bit")
                self.join(target[0], source[0])
            elif kind == "name":
                self.read_instance()
            else:
                raise NetlistError(f"line {line}: cannot read '{text}'")
        if self.index != len(self.stream):
            raise NetlistError(f"line {self.stream[self.index][2]}: text after endmodule")

    def read_instance(self):
        cell = self.take_name()
        name = self.take_name()
        if name in self.cells:
            raise NetlistError(f"instance {name} is defined twice")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            pins[pin] = self.read_net_list() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.cells[name] = cell
        self.pins[name] = pins

    def read_net_list(self):
        kind, text, line = self.peek()
        if text == "{":
            self.take()
            nets = self.read_net_list()
            while self.peek()[1] == ",":
                self.take()
                nets += self.read_net_list()
            self.take("}")
            return nets
        if kind == "constant":
            self.take()
            return [None]
        name = self.take_name()
        if self.peek()[1] == "[":
            self.take()
            bit = self.take()[1]
            if self.peek()[1] == ":":
                raise NetlistError(f"line {line}: a part-select in a connection")
            self.take("]")
            name = f"{name}[{bit}]"
        return [name]

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a != b and a is not None and b is not None:
            self.alias[a] = b

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


# CHAIN RECORD
def read_record(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = re.fullmatch(r"chain (\d+) (clk|aclk) (\d+)", line)
            if header:
                if int(header.group(1)) != len(chains):
                    raise NetlistError(f"{path}:{number}: chain {header.group(1)} out of order")
                chains.append((header.group(2), int(header.group(3)), []))
            elif re.fullmatch(r"\S+", line) and chains:
                chains[-1][2].append(line.replace("\\", ""))
            else:
                raise NetlistError(f"{path}:{number}: cannot read '{line}'")
    if len(chains) != CHAINS:
        raise NetlistError(f"{path}: {len(chains)} chains recorded, not {CHAINS}")
    for n, (clock, length, flops) in enumerate(chains):
        if length == 0 or length != len(flops):
            raise NetlistError(f"{path}: chain {n} is recorded as {length} flops and lists {len(flops)}")
    return chains


# TRACE
# From scan_in to the next scan input, from each flop's Q on to the next,
# until the net reaches scan_out. Placement repair may put a functional
# inverter pair on the way, or share one inverter of a pair with logic, so
# inverters are followed and the chain's parity is counted.
def trace(netlist, n):
    loads = netlist.loads
    scan_out = netlist.root(f"scan_out[{n}]")
    net = netlist.root(f"scan_in[{n}]")
    chain = []
    inverted = 0
    seen = set()
    while True:
        scan_inputs = []
        output_parity = None
        pending = [(net, 0)]
        reached = {}
        while pending:
            current, parity = pending.pop()
            if current in reached:
                if reached[current] != parity:
                    raise NetlistError(f"chain {n}: net {current} is reached in both polarities")
                continue
            reached[current] = parity
            if current == scan_out:
                output_parity = parity
            for instance, pin in loads.get(current, []):
                cell = netlist.cells[instance]
                if SCAN_FLOP_CELL.match(cell) and pin == "SCD":
                    scan_inputs.append((instance, parity))
                elif BUFFER_CELL.match(cell) and pin == "A":
                    pending += [(netlist.root(x), parity) for x in netlist.pins[instance].get("X", []) if x]
                elif INVERTER_CELL.match(cell) and pin == "A":
                    pending += [(netlist.root(x), 1 - parity) for x in netlist.pins[instance].get("Y", []) if x]
        if output_parity is not None and not scan_inputs:
            return chain, inverted ^ output_parity
        if len(scan_inputs) != 1 or output_parity is not None:
            where = chain[-1] if chain else f"scan_in[{n}]"
            raise NetlistError(f"chain {n}: after {where} the net reaches {len(scan_inputs)} scan inputs"
                               f"{' and scan_out' if output_parity is not None else ''}")
        flop, parity = scan_inputs[0]
        if flop in seen:
            raise NetlistError(f"chain {n}: {flop} is reached twice")
        seen.add(flop)
        chain.append(flop)
        inverted ^= parity
        outputs = [x for x in netlist.pins[flop].get("Q", []) if x]
        if len(outputs) != 1:
            raise NetlistError(f"chain {n}: {flop} has no Q net")
        net = netlist.root(outputs[0])


# SRAM ENABLES
# The shift testbench includes this file to watch A_MEN of every SRAM that
# the netlist holds. It judges the count itself, so the list is written as
# found, even when it is empty.
def write_sram_include(netlist, source, path):
    srams = sorted(name for name, cell in netlist.cells.items() if cell == SRAM_CELL)
    slots = max(len(srams), 1)
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chain_trace.py from {source}: the {SRAM_CELL} instances.\n")
        handle.write(f"localparam int SRAMS_FOUND = {len(srams)};\n")
        handle.write(f"wire sram_enable [{slots}];\n")
        handle.write(f"string sram_name [{slots}];\n")
        if not srams:
            handle.write("assign sram_enable[0] = 1'b0;\n")
        for index, name in enumerate(srams):
            handle.write(f"assign sram_enable[{index}] = dut.\\{name} .A_MEN;\n")
            handle.write(f"initial sram_name[{index}] = \"{name}\";\n")
    return len(srams)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("record")
    parser.add_argument("arguments")
    parser.add_argument("srams", help="testbench include that lists the SRAMs' enables")
    args = parser.parse_args()

    try:
        chains = read_record(args.record)
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"SCAN TRACE FAIL: {error}", file=sys.stderr)
        return 1

    failures = 0
    traced = []
    inversions = []
    for n, (clock, length, recorded) in enumerate(chains):
        try:
            chain, inverted = trace(netlist, n)
        except NetlistError as error:
            print(f"SCAN TRACE FAIL: {error}", file=sys.stderr)
            failures += 1
            continue
        traced += chain
        inversions.append(inverted)
        if chain != recorded:
            pairs = enumerate(zip(chain, recorded))
            mismatch = next((i for i, (a, b) in pairs if a != b), min(len(chain), len(recorded)))
            print(f"SCAN TRACE FAIL: chain {n} has {len(chain)} flops in the netlist and {length} in the record; "
                  f"they first differ at position {mismatch}", file=sys.stderr)
            failures += 1
            continue
        print(f"chain {n} on {clock}: {len(chain)} flops, as recorded{', inverting' if inverted else ''}")

    def in_use(name):
        return any(net is not None for net in netlist.pins[name].get("Q", []))

    flops = [name for name, cell in netlist.cells.items()
             if FLOP_CELL.match(cell) and (not name.startswith(SPARE_PREFIX) or in_use(name))]
    spares = [name for name, cell in netlist.cells.items()
              if FLOP_CELL.match(cell) and name.startswith(SPARE_PREFIX) and not in_use(name)]
    used = len(flops) - len([name for name in flops if not name.startswith(SPARE_PREFIX)])
    chained_spares = set(traced) & set(spares)
    if chained_spares:
        print(f"SCAN TRACE FAIL: {len(chained_spares)} unused spare flops are on a chain", file=sys.stderr)
        failures += 1
    unchained = len(flops) - len(set(traced) & set(flops))
    if failures == 0 and unchained:
        print(f"SCAN TRACE FAIL: {unchained} of {len(flops)} flops are on no chain", file=sys.stderr)
        failures += 1
    if failures:
        return 1

    with open(args.arguments, "w") as handle:
        for n, (clock, length, recorded) in enumerate(chains):
            handle.write(f"+chain_length_{n}={length}\n")
            handle.write(f"+chain_inverted_{n}={inversions[n]}\n")
    srams = write_sram_include(netlist, args.netlist, args.srams)
    print(f"SCAN TRACE PASS: {len(traced)} flops on {CHAINS} chains, {used} of them spare flops in use, "
          f"{len(spares)} spare flops apart; {srams} SRAMs listed for the shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
