# ==============================================================================
# eco_break.py
# Netlist copy with one pin of an ECO moved
# ==============================================================================

# Usage: eco_break.py NETLIST MAP_TSV BROKEN_ECO OUT
# BROKEN_ECO holds lines 'connect GATE/PIN NET', where GATE is a gate of the
# change list, found on its spare through the map, or an instance of the
# netlist. Each pin must be found exactly once, or the copy is not written.

import re
import sys

netlist_file, map_file, broken_file, out_file = sys.argv[1:5]

instances = {}
with open(map_file) as table:
    header = table.readline().rstrip("\n").split("\t")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header) or not line.strip():
            break
        row = dict(zip(header, fields))
        instances[row["gate"]] = row["instance"]

text = open(netlist_file).read()


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


moves = 0
for number, line in enumerate(open(broken_file), 1):
    line = line.split("#", 1)[0].split()
    if not line:
        continue
    if len(line) != 3 or line[0] != "connect" or "/" not in line[1]:
        sys.exit(f"eco_break: line {number}: expected 'connect GATE/PIN NET'")
    gate, pin = line[1].rsplit("/", 1)
    instance = instances.get(gate, gate)
    block = re.compile(r"(\n\s*\w+\s+" + re.escape(escaped(instance)) + r"\s*\()(.*?)(\);)", re.S)
    found = block.findall(text)
    if len(found) != 1:
        sys.exit(f"eco_break: line {number}: instance {instance} found {len(found)} times")
    head, body, tail = found[0]
    wire = "." + pin + "(" + escaped(line[2]) + ")"
    new_body, count = re.subn(r"\." + pin + r"\(([^()]*)\)", lambda match: wire, body)
    if count != 1:
        sys.exit(f"eco_break: line {number}: pin {pin} of {instance} found {count} times")
    if escaped(line[2]).strip() not in text:
        sys.exit(f"eco_break: line {number}: net {line[2]} is not in the netlist")
    text = text.replace(head + body + tail, head + new_body + tail, 1)
    moves += 1

if moves == 0:
    sys.exit("eco_break: no pin moved")
open(out_file, "w").write(text)
print(f"eco_break: {moves} pin moved into {out_file}")
