# deliberate test bug: the scan enable of one flop in the middle of chain 3
# of the routed netlist is tied low, so the chain captures instead of
# shifting there and the scan shift simulation must fail.
import re
import sys

NETLIST = "build/flow/final.v"
CHAINS = "build/flow/scan_chains.txt"

flops = []
with open(CHAINS) as record:
    chain = None
    for line in record:
        words = line.split()
        if words and words[0] == "chain":
            chain = int(words[1])
        elif words and chain == 3:
            flops.append(words[0].replace("\\", ""))
if len(flops) < 2:
    sys.exit(f"{CHAINS}: chain 3 is too short to cut")
target = flops[len(flops) // 2]

with open(NETLIST) as handle:
    text = handle.read()
start = text.find(f" \\{target} ")
if start < 0:
    sys.exit(f"{NETLIST}: no instance {target}")
end = text.index(";", start)
instance, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"{NETLIST}: {target} has {count} scan enable pins")
with open(NETLIST, "w") as handle:
    handle.write(text[:start] + instance + text[end:])
print(f"scan enable of {target} tied low")
