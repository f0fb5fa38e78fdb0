# ==============================================================================
# lef_compare.py
# Outline and pin geometry of two block LEFs
# ==============================================================================

import re
import sys


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
    if size is None or not pins:
        sys.exit(f"lef compare: {path} has no SIZE or no PIN")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins


def read_macros(path):
    with open(path) as text:
        placed = sorted(" ".join(line.split()) for line in text
                        if re.match(r"\s*- \S+ RM_\S+ .*\+ (FIXED|PLACED)", line))
    if not placed:
        sys.exit(f"lef compare: {path} places no macro")
    return placed


reference_path, changed_path = sys.argv[1:3]
reference_size, reference_pins = read_lef(reference_path)
changed_size, changed_pins = read_lef(changed_path)

differences = []
if reference_size != changed_size:
    differences.append(f"SIZE {reference_size[0]} BY {reference_size[1]} became {changed_size[0]} BY {changed_size[1]}")
for name in sorted(set(reference_pins) | set(changed_pins)):
    if name not in changed_pins:
        differences.append(f"pin {name} lost")
    elif name not in reference_pins:
        differences.append(f"pin {name} added")
    elif reference_pins[name] != changed_pins[name]:
        differences.append(f"pin {name} differs in direction, use or geometry")

print(f"{reference_path}: SIZE {reference_size[0]} BY {reference_size[1]}, {len(reference_pins)} pins, "
      f"{sum(len(pin['shapes']) for pin in reference_pins.values())} shapes")
print(f"{changed_path}: SIZE {changed_size[0]} BY {changed_size[1]}, {len(changed_pins)} pins, "
      f"{sum(len(pin['shapes']) for pin in changed_pins.values())} shapes")
# Macro places and orientations of the two layouts, when their DEFs are given
if len(sys.argv) == 5:
    reference_macros = read_macros(sys.argv[3])
    changed_macros = read_macros(sys.argv[4])
    print(f"{sys.argv[3]}: {len(reference_macros)} macros; {sys.argv[4]}: {len(changed_macros)} macros")
    for line in sorted(set(reference_macros) ^ set(changed_macros)):
        differences.append(f"macro placement {line}")

for difference in differences[:20]:
    print(f"DIFFERENT {difference}")
if differences:
    print(f"{len(differences)} differences")
    sys.exit(1)
print("SIZE and every PIN equal" + (", every macro in the same place and orientation" if len(sys.argv) == 5 else ""))
