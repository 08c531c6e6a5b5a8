#!/usr/bin/env python3
# Reset mux proof of the top

import argparse
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"reset mux: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--channel", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--test-mode", choices=["0", "1"], default="0")
parser.add_argument("--work", required=True)
args = parser.parse_args()

# Find the net on each partition's reset pin
for path in [args.netlist, args.channel, *args.cells]:
    if not Path(path).is_file():
        fail(f"missing {path}")
text = Path(args.netlist).read_text()
nets = {}
for name, body in re.findall(r"\bec_channel\s+(\S+)\s*\((.*?)\);", text, re.S):
    found = re.search(r"\.rst_n\(\s*([^()\s]+)\s*\)", body)
    if not found:
        fail(f"{name} has no rst_n connection in {args.netlist}")
    nets[name] = found.group(1)
if len(nets) != 4:
    fail(f"{len(nets)} partitions in {args.netlist}, not 4")
if len(set(nets.values())) != 1:
    fail(f"the partitions' reset pins are on different nets: {nets}")
net = next(iter(nets.values())).lstrip("\\")
print(f"reset mux: the partitions' rst_n pins are on {net}")

# Prove the net equal to the pipe's second stage with test_mode held
# Registers, SRAMs and partitions have no model here, so their outputs are free.
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
script = work / f"test_mode_{args.test_mode}.ys"
lines = [f"read_verilog -lib {args.channel}"]
for cells in args.cells:
    option = "-sv " if cells.endswith(".sv") else ""
    if "srams" in Path(cells).name:
        option = "-lib "
    lines.append(f"read_verilog {option}{cells}")
lines += [
    f"read_verilog {args.netlist}",
    "hierarchy -top dahlgren_ec",
    "flatten",
    "proc",
    "opt_clean",
    f"sat -set test_mode {args.test_mode} -prove \\{net} \\u_reset_pipe.stage[1] -ignore_unknown_cells",
]
script.write_text("\n".join(lines) + "\n")
log = work / f"test_mode_{args.test_mode}.log"
print(f"reset mux: proving {net} equal to u_reset_pipe.stage[1] with test_mode at {args.test_mode}")
with open(log, "w") as output:
    run = subprocess.run(["yosys", "-s", str(script)], stdout=output, stderr=subprocess.STDOUT)
result = log.read_text()
if "SAT proof finished - no model found: SUCCESS!" in result:
    print(f"reset mux: PASS, {net} equals u_reset_pipe.stage[1] for every rst_n with test_mode at {args.test_mode}")
    sys.exit(0)
if "SAT proof finished - model found: FAIL!" in result:
    fail(f"{net} differs from u_reset_pipe.stage[1] for some rst_n with test_mode at {args.test_mode}, see {log}")
fail(f"the proof did not finish (exit {run.returncode}), see {log}")
