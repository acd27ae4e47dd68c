# deliberate test bug: one feedback tap register of the hand-off
# netlist is clocked straight from the clk port, past its clock gate, so the
# clock-gating target must fail on it.
import re
import sys

NETLIST = "build/handoff/fermont_dfe.v"
PATTERN = re.compile(r" sg13g2_sdf\w+ \\(u_equalizer\.u_lms\.g_feedback_tap\[\d+\]\.tap_\S+) ")

with open(NETLIST) as handle:
    text = handle.read()
match = PATTERN.search(text)
if not match:
    sys.exit(f"{NETLIST}: no feedback tap register found")
start = match.start()
end = text.index(";", start)
instance, count = re.subn(r"\.CLK\([^)]*\)", ".CLK(clk)", text[start:end])
if count != 1:
    sys.exit(f"{NETLIST}: {match.group(1)} has {count} clock pins")
with open(NETLIST, "w") as handle:
    handle.write(text[:start] + instance + text[end:])
print(f"{match.group(1)} clocked from the clk port")
