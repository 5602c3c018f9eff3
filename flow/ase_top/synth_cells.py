import re
import sys
from collections import Counter

# the top's own logic as planned in the specification's size table (corrected from 17,000)
PLANNED = 49000

text = open(sys.argv[1]).read()
keywords = {"wire", "input", "output", "inout", "assign", "reg"}
cells = Counter(name for name in re.findall(r"^\s+(\w+)\s+\S+\s*\(", text, re.M) if name not in keywords)

macros = {name: count for name, count in cells.items() if not name.startswith("sg13g2_")}
buffers = sum(count for name, count in cells.items() if re.match(r"sg13g2_buf_\d+$", name))
ties = sum(count for name, count in cells.items() if name in ("sg13g2_tiehi", "sg13g2_tielo"))
registers = sum(count for name, count in cells.items() if re.match(r"sg13g2_s?dfr", name))
standard = sum(count for name, count in cells.items() if name.startswith("sg13g2_"))
logic = standard - buffers - ties

print(f"netlist            {sys.argv[1]}")
print(f"logic cells        {logic}")
print(f"of which registers {registers}")
print(f"buffers            {buffers}")
print(f"ties               {ties}")
for name in sorted(macros):
    print(f"macro {name:<24} {macros[name]}")
print(f"plan               {PLANNED}")
print(f"against plan       {100.0 * logic / PLANNED:.1f}%")
