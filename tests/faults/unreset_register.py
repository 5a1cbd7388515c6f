#!/usr/bin/env python3
# RTL copy with one control register left without reset

import os
import shutil
import sys
from pathlib import Path

# Registers whose reset can be removed, as the text before and after
EDITS = {
    "phase": (
        "ogu_sequencer.sv",
        "    if (rst) begin\n      phase <= PHASE_SWEEP;\n",
        "    if (rst) begin\n",
    ),
    "east_valid": (
        "ogu_chain.sv",
        "    if (rst) begin\n      east_valid <= 1'b0;\n    end else if (middle_consumed_q) begin\n      east_valid",
        "    if (middle_consumed_q) begin\n      east_valid",
    ),
}

os.chdir(Path(__file__).absolute().parent.parent.parent)
register = sys.argv[1] if len(sys.argv) > 1 else "phase"
if register not in EDITS:
    sys.exit(f"unreset_register: choose one of {' '.join(EDITS)}")
target = Path(sys.argv[2] if len(sys.argv) > 2 else "build/checks/reset_four_state/unreset_register")

# Copy the RTL, unless the target is the RTL itself
if target.resolve() != Path("rtl").resolve():
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree("rtl", target)

# Drop the reset of the chosen register
name, before, after = EDITS[register]
source = target / name
text = source.read_text()
if text.count(before) != 1:
    sys.exit(f"unreset_register: the reset of {register} is not found once in {source}")
source.write_text(text.replace(before, after))
print(f"unreset_register: {register} in {source} has no reset")
