#!/usr/bin/env python3
"""Give every flop of a Yosys netlist its own delayed copy of each reset net."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="write_verilog output with one always block per flop bit")
parser.add_argument("output")
parser.add_argument("--reset", action="append", required=True, help="reset net to skew (repeatable)")
args = parser.parse_args()

lines = open(args.netlist).read().splitlines()
constants = set()
for line in lines:
    match = re.match(r"\s*wire\s+(\S+)\s*=\s*1'h1;", line)
    if match:
        constants.add(match.group(1))

header = re.compile(r"^(\s*)always @\((.*)\)\s*$")
edge = re.compile(r"(posedge|negedge)\s+(\\\S+ |[\w$]+)")
net_names = {net: re.compile(r"(?<![\w$.\\])" + re.escape(net) + r"(?![\w$])") for net in args.reset}

result = []
copies = []
index = 0
flops = 0
while index < len(lines):
    line = lines[index]
    match = header.match(line)
    if not match:
        result.append(line)
        index += 1
        continue

    # body lines are indented deeper than the always keyword
    indent = len(match.group(1))
    block = [line]
    index += 1
    while index < len(lines) and len(lines[index]) - len(lines[index].lstrip()) > indent:
        block.append(lines[index])
        index += 1
    flops += 1

    edges = edge.findall(match.group(2))
    for _, net in edges[1:]:
        net = net.strip()
        if net not in args.reset and net not in constants:
            sys.exit(f"skew_resets: flop block with unknown reset {net}:\n" + "\n".join(block))

    text = "\n".join(block)
    for net, pattern in net_names.items():
        if pattern.search(text):
            copy = f"{net}_skew_{len(copies)}"
            copies.append((copy, net))
            text = pattern.sub(copy, text)
    result.extend(text.split("\n"))

if not copies:
    sys.exit("skew_resets: no flop uses the reset nets " + ", ".join(args.reset))

# Transport delay, so that each edge of a reset reaches its flop late by that flop's own skew
declarations = [f"  real reset_skew [0:{len(copies) - 1}];", f"  localparam SKEWED_LOADS = {len(copies)};"]
for number, (copy, net) in enumerate(copies):
    declarations.append(f"  reg {copy};")
    declarations.append(f"  always @({net}) {copy} <= #(reset_skew[{number}]) {net};")

# Icarus wants nets declared before use, so the copies go ahead of the first flop.
first = next(number for number, line in enumerate(result) if header.match(line))
output = result[:first] + declarations + result[first:]

with open(args.output, "w") as handle:
    handle.write("`timescale 1ns/1ps\n")
    handle.write("\n".join(output) + "\n")
print(f"skew_resets: {flops} flop blocks, {len(copies)} skewed reset loads")
