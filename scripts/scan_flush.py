#!/usr/bin/env python3
# Scan flush of the ogu netlist

import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["ctrl_clk"]
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(reason):
    print(f"FAIL scan_flush {reason}", flush=True)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(Path(log).read_text()[-2000:])
        fail(f"setup: {command[0]} failed, see {log}")


# Work from the checkout, with every path relative to it
os.chdir(Path(__file__).absolute().parent.parent)
grade = os.environ.get("OGU_GRADE", "ogu")
netlist = Path(os.environ.get("NETLIST", f"build/{grade}/final.v"))
report = Path(os.environ.get("SCAN_REPORT", f"build/{grade}/reports/scan_chains.txt"))
work = Path(os.environ.get("SCAN_FLUSH_DIR", "build/checks/scan_flush")) / netlist.stem
platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
work.mkdir(parents=True, exist_ok=True)
start = time.time()
print(f"scan_flush: netlist {netlist}, chain report {report}, work in {work}", flush=True)

# Read the stitched lengths
if not report.is_file():
    fail(f"setup: no chain report {report}")
lengths = {}
for line in report.read_text().splitlines()[1:]:
    fields = line.split()
    if len(fields) >= 3 and fields[0].isdigit():
        chain = int(fields[0])
        if chain >= CHAINS:
            fail(f"setup: {report} lists chain {chain}, expected 0 to {CHAINS - 1}")
        if fields[1] != CHAIN_CLOCKS[chain]:
            fail(f"chain {chain} is on {fields[1]} in {report}, expected {CHAIN_CLOCKS[chain]}")
        lengths[chain] = int(fields[2])
if sorted(lengths) != list(range(CHAINS)):
    fail(f"setup: {report} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
print("scan_flush: expected lengths " + " ".join(str(lengths[chain]) for chain in range(CHAINS)), flush=True)

# List the cells of the netlist
if not netlist.is_file():
    fail(f"setup: no netlist {netlist}")
instances = [(master, opening) for master, opening in
             re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+\s|\w+\s*)\s*\((.)", netlist.read_text(), re.MULTILINE)
             if master != "module"]
masters = {}
for master, opening in instances:
    masters[master] = masters.get(master, False) or opening != ")"
scan_flops = sum(1 for master, _ in instances if master.startswith("SDFH"))
print(f"scan_flush: {len(instances)} instances of {len(masters)} cells, {scan_flops} scan flops", flush=True)
if scan_flops != sum(lengths.values()):
    fail(f"setup: the netlist has {scan_flops} scan flops, {report} lists {sum(lengths.values())}")

# Generate cell models from the typical Liberty of each threshold flavour in use
flavours = sorted({match.group(1) for master in masters if (match := re.search(r"_ASAP7_75t_(SL|L|R)$", master))})
liberty = []
for flavour in flavours:
    for group in LIBERTY_GROUPS:
        found = sorted(platform.glob(f"lib/NLDM/asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*"))
        if not found:
            fail(f"setup: no {group} Liberty for {FLAVOURS[flavour]} in {platform}")
        liberty.append(found[0])
cells = work / "cells.v"
script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty) + f"write_verilog -noattr {cells}"
run([os.environ.get("YOSYS", "yosys"), "-q", "-p", script], work / "cells.log")
print(f"scan_flush: cell models from {len(liberty)} Liberty files of flavours {' '.join(flavours)}", flush=True)

# Add empty modules for placed cells without pins, and stop on any other cell without a model
models = [cells] + sorted(Path("sim").glob("*.v"))
defined = set()
for model in models:
    defined |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.MULTILINE))
missing = sorted(master for master in masters if master not in defined)
unmodelled = [master for master in missing if masters[master]]
if unmodelled:
    fail(f"setup: no model for {' '.join(unmodelled)}")
physical = work / "physical.v"
physical.write_text("".join(f"module {master};\nendmodule\n" for master in missing))
models.append(physical)
if missing:
    print(f"scan_flush: empty models for {' '.join(missing)}", flush=True)

# Compile the testbench with the netlist
binary = work / "scan_flush.vvp"
sources = ["tb/scan_flush_tb.sv", str(netlist)] + [str(model) for model in models]
run([os.environ.get("IVERILOG", "iverilog"), "-g2012", "-s", "scan_flush_tb", "-o", str(binary)] + sources,
    work / "compile.log")
print(f"scan_flush: compiled in {time.time() - start:.0f} s", flush=True)

# Shift every chain and pass on the testbench's progress
plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
verdicts = []
with open(work / "scan_flush.log", "w") as log:
    simulation = subprocess.Popen([os.environ.get("VVP", "vvp"), "-n", str(binary)] + plusargs,
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in simulation.stdout:
        log.write(line)
        if line.startswith(("PASS scan_flush", "FAIL scan_flush")):
            verdicts.append(line.rstrip())
        elif line.startswith("scan_flush:") or "error" in line.lower():
            print(line, end="", flush=True)
    simulation.wait()
print(f"scan_flush: done in {time.time() - start:.0f} s, log in {work / 'scan_flush.log'}", flush=True)

# End on the verdict
if not verdicts or simulation.returncode != 0:
    fail(f"setup: the simulation ended without a verdict, see {work / 'scan_flush.log'}")
print("\n".join(verdicts), flush=True)
if not verdicts[-1].startswith("PASS scan_flush"):
    sys.exit(1)
