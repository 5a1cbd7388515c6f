#!/usr/bin/env python3
# SRAM views without internal power

import os
import re
import sys

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
output = sys.argv[1] if len(sys.argv) > 1 else "build/sram_views"
os.makedirs(output, exist_ok=True)


def strip_groups(text, name):
    """Remove every group NAME() { ... } with its nested groups."""
    kept = []
    position = 0
    removed = 0
    for match in re.finditer(rf"\b{name}\s*\(\s*\)\s*\{{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        kept.append(text[position:match.start()])
        position = end + 1
        removed += 1
    kept.append(text[position:])
    return "".join(kept), removed


# Drop the views' clock and pin energy
# The locked macro power figures stand for each SRAM alone, and the views' 1.345 pJ an edge would count it twice.
for master in ("fakeram_256x128", "fakeregfile_128x64"):
    with open(os.path.join(platform, master + ".lib")) as source:
        text = source.read()
    text, removed = strip_groups(text, "internal_power")
    if removed == 0 or "internal_power" in text:
        sys.exit(f"sram_views: {master}: internal power groups not removed")
    with open(os.path.join(output, master + ".lib"), "w") as target:
        target.write(text)
    print(f"sram_views: {master}: {removed} internal power groups removed")
