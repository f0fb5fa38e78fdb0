# ==============================================================================
# views_check.py
# Hand-off views present and agreeing with the layout
# ==============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="olr")
parser.add_argument("--lef", required=True, help="abstract of the block")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout the views came from")
parser.add_argument("--lib", nargs="+", default=[], help="timing models of the block")
parser.add_argument("--supply-layer", default="TopMetal1")
parser.add_argument("--views", nargs="+", required=True, help="every file handed off")
args = parser.parse_args()

failures = []


def read(path):
    try:
        with open(path, errors="replace") as stream:
            return stream.read()
    except OSError as error:
        failures.append(str(error))
        return ""


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

for view in args.views:
    if not os.path.isfile(view):
        failures.append(f"{view}: missing")
    elif os.path.getsize(view) == 0:
        failures.append(f"{view}: empty")
    else:
        print(f"{os.path.getsize(view):>12}  {view}")

# ------------------------------------------------------------------------------
# Ports of the layout
# ------------------------------------------------------------------------------

# name: (direction, use)
ports = {}
def_text = read(args.def_file)
section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", def_text, re.M | re.S)
if section:
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?)(?=^\s*-\s|\Z)", section.group(2), re.M | re.S):
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry.group(2))
        use = re.search(r"\+\s*USE\s+(\w+)", entry.group(2))
        ports[entry.group(1).replace("\\", "")] = (direction.group(1) if direction else "INPUT",
                                                   use.group(1) if use else "SIGNAL")
    if len(ports) != int(section.group(1)):
        failures.append(f"{args.def_file}: {len(ports)} pins read, {section.group(1)} declared")
elif def_text:
    failures.append(f"{args.def_file}: no PINS section")
supplies = {name for name, (_, use) in ports.items() if use in ("POWER", "GROUND")}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

lef_text = read(args.lef)
macro = re.search(rf"^\s*MACRO\s+{re.escape(args.design)}\s*$(.*?)^\s*END\s+{re.escape(args.design)}\s*$",
                  lef_text, re.M | re.S)
if lef_text and not macro:
    failures.append(f"{args.lef}: no macro {args.design}")
pins = {}
for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1) if macro else "", re.M | re.S):
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
    use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin.group(2), re.M))
    pins[pin.group(1).replace("\\", "")] = (direction.group(1) if direction else "INPUT",
                                            use.group(1) if use else "SIGNAL", layers)
if macro and not pins:
    failures.append(f"{args.lef}: macro {args.design} has no pins")

for name in sorted(set(ports) - set(pins)):
    failures.append(f"{args.lef}: port {name} of the DEF has no pin")
for name in sorted(set(pins) - set(ports)):
    failures.append(f"{args.lef}: pin {name} is no port of the DEF")
for name in sorted(set(pins) & set(ports)):
    if pins[name][:2] != ports[name]:
        failures.append(f"{args.lef}: pin {name} is {' '.join(pins[name][:2])}, "
                        f"the DEF has {' '.join(ports[name])}")
for name in sorted(supplies & set(pins)):
    if args.supply_layer not in pins[name][2]:
        failures.append(f"{args.lef}: supply pin {name} has no shape on {args.supply_layer}")
if ports:
    print(f"{len(pins)} pins in the abstract, {len(ports)} ports in the DEF, {len(supplies)} of them supplies")

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

signals = set(ports) - supplies
for lib in args.lib:
    lib_text = read(lib)
    if not lib_text:
        continue
    if not re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(args.design)}\"?\s*\)", lib_text, re.M):
        failures.append(f"{lib}: no cell {args.design}")
    lib_pins = {name.replace("\\", "") for name in re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", lib_text, re.M)}
    lib_supplies = set(re.findall(r"^\s*pg_pin\s*\(\s*\"?([^\")]+)\"?\s*\)", lib_text, re.M))
    for name in sorted(signals - lib_pins):
        failures.append(f"{lib}: port {name} of the DEF has no pin")
    for name in sorted(lib_pins - signals):
        failures.append(f"{lib}: pin {name} is no signal port of the DEF")
    for name in sorted(supplies ^ lib_supplies):
        failures.append(f"{lib}: supply {name} is not in both the model and the DEF")
    if not re.search(r"timing_type\s*:\s*(rising_edge|falling_edge)", lib_text):
        failures.append(f"{lib}: no clock-to-output arc")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(f"views check: {len(failures)} failures")
print("views check: pass")
