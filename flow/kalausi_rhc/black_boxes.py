import re
import sys

# The elaborator writes the lane's module-level generate variable onto each black-box
# instance as a parameter override, which the timer's Verilog reader rejects. The
# partitions take no parameters, so every override on them is dropped.
PARTITIONS = ("rhc_lane", "rhc_coarse")

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

override = re.compile(r"\b(" + "|".join(PARTITIONS) + r") #\(\s*(?:\.\w+\([^()]*\),?\s*)*\)\s+")
text, count = override.subn(r"\1 ", text)

with open(target, "w") as netlist:
    netlist.write(text)
print(f"black boxes: {count} parameter overrides dropped")
