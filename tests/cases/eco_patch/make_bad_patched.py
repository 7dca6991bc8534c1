#!/usr/bin/env python3
# Patched netlist with one gate swapped

import argparse
import re
import sys

# Swap between masters with the same pins and another function
SWAPS = {"AO21x1": "OA21x2", "OA21x2": "AO21x1", "AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1",
         "NOR2x1": "NAND2x1", "AO22x1": "OA22x2", "OA22x2": "AO22x1", "AOI21x1": "OAI21x1", "OAI21x1": "AOI21x1",
         "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2"}

parser = argparse.ArgumentParser(description="Swap the master of the first gate of a register's D cone "
                                 "that has a twin with the same pins.")
parser.add_argument("netlist", help="Yosys netlist of the patched RTL")
parser.add_argument("register", help="register instance, as in the netlist without its backslash")
parser.add_argument("output", help="netlist to write")
options = parser.parse_args()

with open(options.netlist) as stream:
    text = stream.read()

# Index each instance by the net on its output pin
instances = list(re.finditer(r"^  (\S+) (\\?\S+) +\((.*?)\);", text, re.M | re.S))
driver = {}
for instance in instances:
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(3)):
        if pin in ("Y", "QN", "GCLK"):
            driver[net.strip()] = instance

register = next((instance for instance in instances if instance.group(2).lstrip("\\") == options.register), None)
if register is None:
    sys.exit(f"make_bad_patched: no register {options.register}")
net = dict(re.findall(r"\.(\w+)\(([^()]*)\)", register.group(3)))["D"].strip()

# Walk back through the cone until a gate with a twin turns up
seen = set()
queue = [net]
while queue:
    net = queue.pop(0)
    instance = driver.get(net)
    if instance is None or instance.group(2) in seen:
        continue
    seen.add(instance.group(2))
    base, flavor = re.fullmatch(r"(\w+?)_(ASAP7_75t_\w+)", instance.group(1)).groups()
    if base in SWAPS:
        swapped = f"{SWAPS[base]}_{flavor}"
        print(f"make_bad_patched: {instance.group(2)} drives {net} in the D cone of {options.register}; "
              f"{instance.group(1)} becomes {swapped}")
        text = text[:instance.start(1)] + swapped + text[instance.end(1):]
        with open(options.output, "w") as stream:
            stream.write(text)
        sys.exit(0)
    if not instance.group(1).startswith("DFF"):
        queue += [value.strip() for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(3))
                  if pin not in ("Y", "QN")]
sys.exit(f"make_bad_patched: no gate with a twin in the D cone of {options.register}")
