#!/usr/bin/env python3
# Broken scan chain in a netlist copy

import os
import re
import sys
from pathlib import Path

os.chdir(Path(__file__).absolute().parent.parent.parent)
chain = int(sys.argv[1]) if len(sys.argv) > 1 else 3
broken = Path(sys.argv[2] if len(sys.argv) > 2 else "build/checks/scan_flush/broken_chain.v")
grade = os.environ.get("OGU_GRADE", "ogu")
netlist = Path(os.environ.get("NETLIST", f"build/{grade}/final.v"))
report = Path(os.environ.get("SCAN_REPORT", f"build/{grade}/reports/scan_chains.txt"))

# Find the first flop of the chain in the scan report
first = None
for line in report.read_text().splitlines()[1:]:
    fields = line.split()
    if len(fields) >= 4 and fields[0] == str(chain):
        first = fields[3].replace("\\[", "[").replace("\\]", "]")
if first is None:
    sys.exit(f"break_chain: chain {chain} is not in {report}")

# Tie its scan input low, so that nothing shifted in reaches scan_out
text = netlist.read_text()
instance = re.compile(r"(\\?" + re.escape(first) + r"\s*\([^;]*?\.SI\()([^()]*)(\))", re.DOTALL)
text, count = instance.subn(r"\g<1>1'b0\g<3>", text)
if count != 1:
    sys.exit(f"break_chain: found {count} scan inputs of {first} in {netlist}")

# Write the broken copy
broken.parent.mkdir(parents=True, exist_ok=True)
broken.write_text(text)
print(f"break_chain: tied SI of {first} (chain {chain}) low in {broken}")
