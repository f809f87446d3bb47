#!/usr/bin/env python3
# ============================================================================
# break_scan.py : netlist copy with one scan chain broken
# ============================================================================
"""The middle flip-flop of a chain is the one changed, so that the fault
sits far from both ports."""

import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("order", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--cut", type=int, metavar="CHAIN", help="tie the scan input low")
group.add_argument("--swap", type=int, nargs=2, metavar="CHAIN",
                   help="exchange the flip-flops of two chains, scan input and output nets")
arguments = parser.parse_args()

chains = collections.defaultdict(list)
for line in arguments.order.read_text().splitlines():
    chain, name = line.split("\t")
    chains[int(chain)].append(name.replace("\\", ""))

text = arguments.netlist.read_text()


def instance_span(name):
    start = text.find(f" \\{name} ")
    if start < 0:
        sys.exit(f"break_scan: {name} not found in {arguments.netlist}")
    end = text.index(";", start)
    return start, end


def pin_net(span, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[span[0]:span[1]])
    if not match:
        sys.exit(f"break_scan: no pin {pin} at {text[span[0]:span[1]][:80]}")
    return match.group(1)


def set_pins(name, nets):
    global text
    start, end = instance_span(name)
    body = text[start:end]
    for pin, net in nets.items():
        body = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", body)
    text = text[:start] + body + text[end:]


def middle(chain):
    return chains[chain][len(chains[chain]) // 2]


if arguments.cut is not None:
    victim = middle(arguments.cut)
    set_pins(victim, {"SI": "1'b0"})
    print(f"scan input of {victim} (chain {arguments.cut}) tied low")
else:
    first, second = (middle(chain) for chain in arguments.swap)
    first_nets = {pin: pin_net(instance_span(first), pin) for pin in ("SI", "QN")}
    second_nets = {pin: pin_net(instance_span(second), pin) for pin in ("SI", "QN")}
    set_pins(first, second_nets)
    set_pins(second, first_nets)
    print(f"{first} (chain {arguments.swap[0]}) and {second} (chain {arguments.swap[1]}) exchanged")

arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(text)
