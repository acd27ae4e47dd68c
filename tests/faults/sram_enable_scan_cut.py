# deliberate test bug: the gate nearest A_MEN of the SRAM F1 that takes
# scan_en gets its scan_en input tied to the value of functional mode, so
# F1's enable no longer sees scan_en and the scan shift simulation must
# find it enabled while the chains shift.
import re
import sys

sys.path.insert(0, "scripts")
from scan_chain_trace import BUFFER_CELL, FLOP_CELL, INVERTER_CELL, SRAM_CELL, Netlist  # noqa: E402

NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.v"
TARGET = "u_sample_fifo.u_f1.u_macro"
OUTPUT_PINS = ("X", "Y", "Q", "Q_N")

netlist = Netlist(NETLIST)
if netlist.cells.get(TARGET) != SRAM_CELL:
    sys.exit(f"{NETLIST}: no SRAM {TARGET}")

# scan_en through its buffer tree, with each net's parity
scan_tree = {}
pending = [(netlist.root("scan_en"), 0)]
while pending:
    net, parity = pending.pop()
    if net in scan_tree:
        continue
    scan_tree[net] = parity
    for instance, pin in netlist.loads.get(net, []):
        cell = netlist.cells[instance]
        if BUFFER_CELL.match(cell) and pin == "A":
            pending += [(netlist.root(x), parity) for x in netlist.pins[instance].get("X", []) if x]
        elif INVERTER_CELL.match(cell) and pin == "A":
            pending += [(netlist.root(x), 1 - parity) for x in netlist.pins[instance].get("Y", []) if x]

drivers = {}
for instance, pins in netlist.pins.items():
    for pin in OUTPUT_PINS:
        for net in pins.get(pin, []):
            if net is not None:
                drivers[netlist.root(net)] = instance

# Back from A_MEN through the logic, nearest gate first
found = None
frontier = [netlist.root(netlist.pins[TARGET]["A_MEN"][0])]
seen = set()
for _ in range(8):
    following = []
    for net in frontier:
        gate = drivers.get(net)
        if gate is None or gate in seen or FLOP_CELL.match(netlist.cells[gate]):
            continue
        seen.add(gate)
        for pin, nets in netlist.pins[gate].items():
            if pin in OUTPUT_PINS or not nets or nets[0] is None:
                continue
            source = netlist.root(nets[0])
            if source in scan_tree and not BUFFER_CELL.match(netlist.cells[gate]) \
                    and not INVERTER_CELL.match(netlist.cells[gate]):
                found = found or (gate, pin, scan_tree[source])
            following.append(source)
    if found:
        break
    frontier = following
if not found:
    sys.exit(f"{NETLIST}: no gate before A_MEN of {TARGET} takes scan_en")
gate, pin, parity = found

with open(NETLIST) as handle:
    text = handle.read()
match = re.search(rf"\s\\?{re.escape(gate)}\s+\(", text)
if not match:
    sys.exit(f"{NETLIST}: no instance {gate}")
start = match.start()
end = text.index(";", start)
instance, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b{parity})", text[start:end])
if count != 1:
    sys.exit(f"{NETLIST}: {gate} has {count} pins {pin}")
with open(NETLIST, "w") as handle:
    handle.write(text[:start] + instance + text[end:])
print(f"{gate} ({netlist.cells[gate]}) pin {pin} tied to {parity}: A_MEN of {TARGET} no longer sees scan_en")
