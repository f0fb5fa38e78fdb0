# ==============================================================================
# lef_compare.py
# Outline, pins and macros of two block layouts
# ==============================================================================

import argparse
import fnmatch
import re
import sys

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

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


# Die area and macro places in um. Nothing after the components is needed,
# so a routed DEF is read only up to END COMPONENTS.
def read_def(path):
    units = None
    die = None
    macros = {}
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (max(points[0::2]) - min(points[0::2]), max(points[1::2]) - min(points[1::2]))
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = re.match(r"\s*- (\S+) (RM_\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    macros[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
    if units is None or die is None or not macros:
        sys.exit(f"lef compare: {path} has no UNITS, no DIEAREA or no macro")
    scale = 1.0 / units
    die = (die[0] * scale, die[1] * scale)
    macros = {name: (master, x * scale, y * scale, orient) for name, (master, x, y, orient) in macros.items()}
    return die, macros


# ------------------------------------------------------------------------------
# Release comparison: everything equal
# ------------------------------------------------------------------------------

def compare_equal(paths):
    reference_path, changed_path = paths[0:2]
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
    if len(paths) == 4:
        reference_macros = read_macros(paths[2])
        changed_macros = read_macros(paths[3])
        print(f"{paths[2]}: {len(reference_macros)} macros; {paths[3]}: {len(changed_macros)} macros")
        for line in sorted(set(reference_macros) ^ set(changed_macros)):
            differences.append(f"macro placement {line}")

    for difference in differences[:20]:
        print(f"DIFFERENT {difference}")
    if differences:
        print(f"{len(differences)} differences")
        sys.exit(1)
    print("SIZE and every PIN equal" + (", every macro in the same place and orientation" if len(paths) == 4 else ""))


# ------------------------------------------------------------------------------
# Derivative on another outline
# ------------------------------------------------------------------------------

# The chip's pads sit at the south-west corner, so these pins keep their
# offsets from that corner and their layers on any outline.
KEPT_PINS = ["clk_*", "rst_*", "adc_*", "ring_*", "test_mode", "scan_en", "scan_in*", "scan_out*"]

# The record stream is centred below the recorder SRAM column on the east edge
EAST_PINS   = "rec_*"
EAST_REASON = "the row is centred below the recorder SRAM column, which moves with the outline"
EAST_MACRO  = "u_snap_ram0"

# Pin classes
EQUAL  = "equal"
EAST   = "moved with the east edge"
MOVED  = "moved with its reason"
FAILED = "failed"

TOLERANCE = 0.0005


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def bounds(shapes):
    return (min(box[0] for _, box in shapes), min(box[1] for _, box in shapes),
            max(box[2] for _, box in shapes), max(box[3] for _, box in shapes))


def layers(shapes):
    return sorted({layer for layer, _ in shapes})


def describe(pin):
    box = bounds(pin["shapes"])
    if len(pin["shapes"]) > 1:
        return (f"{'/'.join(layers(pin['shapes']))}, {len(pin['shapes'])} shapes within "
                f"({box[0]:.3f}, {box[1]:.3f}) ({box[2]:.3f}, {box[3]:.3f})")
    return f"{'/'.join(layers(pin['shapes']))} at ({box[0]:.3f}, {box[1]:.3f})"


# Shapes relative to the east edge and the bottom of the pin
def east_shapes(pin, die_width):
    bottom = bounds(pin["shapes"])[1]
    return sorted((layer, tuple(round(value - offset, 3) for value, offset in
                                zip(box, (die_width, bottom, die_width, bottom))))
                  for layer, box in pin["shapes"])


# adc_i[0] ... adc_i[11] as adc_i[0:11]
def compress(names):
    buses = {}
    for name in names:
        base, _, index = name.partition("[")
        buses.setdefault(base, []).append(int(index.rstrip("]")) if index else None)
    words = []
    for base, indices in buses.items():
        if indices == [None]:
            words.append(base)
            continue
        indices = sorted(index for index in indices if index is not None)
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        words.append(base + "[" + ",".join(f"{low}:{high}" if high > low else f"{low}" for low, high in runs) + "]")
    return " ".join(words)


def check_east_row(names, reference_pins, derivative_pins, reference_size, derivative_size):
    failures = []
    for name in names:
        for pins, size, label in ((reference_pins, reference_size, "reference"),
                                  (derivative_pins, derivative_size, "derivative")):
            east_side = bounds(pins[name]["shapes"])[2]
            if abs(east_side - size[0]) > TOLERANCE:
                failures.append(f"pin {name} is off the east edge in the {label}: its east side is at "
                                f"x {east_side:.3f} um, the die is {size[0]:.3f} um wide")
        if layers(reference_pins[name]["shapes"]) != layers(derivative_pins[name]["shapes"]):
            failures.append(f"pin {name} changed layer: {describe(reference_pins[name])} "
                            f"became {describe(derivative_pins[name])}")
        elif east_shapes(reference_pins[name], reference_size[0]) != east_shapes(derivative_pins[name], derivative_size[0]):
            failures.append(f"pin {name} changed its shape or its distance from the east edge")
    if failures:
        return failures, None

    # Order along the edge
    def bottom(pins, name):
        return bounds(pins[name]["shapes"])[1]

    reference_order = sorted(names, key=lambda name: (bottom(reference_pins, name), name))
    derivative_order = sorted(names, key=lambda name: (bottom(derivative_pins, name), name))
    for position, (before, after) in enumerate(zip(reference_order, derivative_order)):
        if before != after:
            return [f"{EAST_PINS} order along the east edge changed at position {position}: "
                    f"{before} became {after}"], None

    # Pitch between neighbours
    for lower, upper in zip(reference_order, reference_order[1:]):
        before = bottom(reference_pins, upper) - bottom(reference_pins, lower)
        after = bottom(derivative_pins, upper) - bottom(derivative_pins, lower)
        if abs(before - after) > TOLERANCE:
            return [f"{EAST_PINS} pitch changed between {lower} and {upper}: "
                    f"{before:.3f} um became {after:.3f} um"], None

    first = reference_order[0]
    return [], bottom(derivative_pins, first) - bottom(reference_pins, first)


def compare_derivative(arguments):
    reference_lef, derivative_lef, reference_def, derivative_def = arguments.files
    reference_size, reference_pins = read_lef(reference_lef)
    derivative_size, derivative_pins = read_lef(derivative_lef)
    reference_die, reference_macros = read_def(reference_def)
    derivative_die, derivative_macros = read_def(derivative_def)
    failures = []

    # Outlines
    for lef_path, size, def_path, die in ((reference_lef, reference_size, reference_def, reference_die),
                                          (derivative_lef, derivative_size, derivative_def, derivative_die)):
        if abs(size[0] - die[0]) > TOLERANCE or abs(size[1] - die[1]) > TOLERANCE:
            failures.append(f"{lef_path} SIZE {size[0]:.3f} BY {size[1]:.3f} is not the DIEAREA "
                            f"{die[0]:.3f} BY {die[1]:.3f} of {def_path}")
    print(f"Reference  {reference_lef}: SIZE {reference_size[0]:.3f} BY {reference_size[1]:.3f} um, "
          f"{len(reference_pins)} pins")
    print(f"Derivative {derivative_lef}: SIZE {derivative_size[0]:.3f} BY {derivative_size[1]:.3f} um, "
          f"{len(derivative_pins)} pins")
    print(f"East edge moved {derivative_size[0] - reference_size[0]:+.3f} um, "
          f"north edge {derivative_size[1] - reference_size[1]:+.3f} um")

    # Reasons
    reasons = arguments.moved or []
    free_pins = [name for name in set(reference_pins) | set(derivative_pins)
                 if not matches(name, KEPT_PINS) and not fnmatch.fnmatchcase(name, EAST_PINS)]
    for pattern, _ in reasons:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in free_pins):
            failures.append(f"reason for {pattern} names no pin outside the west, south and east rows")

    def reason_for(name):
        return next((text for pattern, text in reasons if fnmatch.fnmatchcase(name, pattern)), None)

    # Pins one by one
    classes = {}
    notes = {}
    east_names = []
    for name in sorted(set(reference_pins) | set(derivative_pins)):
        reference = reference_pins.get(name)
        derivative = derivative_pins.get(name)
        classes[name] = FAILED
        if derivative is None:
            failures.append(f"pin {name} lost")
        elif reference is None:
            failures.append(f"pin {name} added")
        elif (reference["direction"], reference["use"]) != (derivative["direction"], derivative["use"]):
            failures.append(f"pin {name} changed direction or use: {reference['direction']} {reference['use']} "
                            f"became {derivative['direction']} {derivative['use']}")
        elif reference["shapes"] == derivative["shapes"]:
            classes[name] = EQUAL
        elif matches(name, KEPT_PINS):
            failures.append(f"pin {name} moved: {describe(reference)} became {describe(derivative)} um, "
                            f"but it must keep its offset from the south-west corner and its layer")
        elif fnmatch.fnmatchcase(name, EAST_PINS):
            east_names.append(name)
        elif reference["use"] in ("POWER", "GROUND") and layers(reference["shapes"]) != layers(derivative["shapes"]):
            failures.append(f"supply pin {name} changed layer: {' '.join(layers(reference['shapes']))} "
                            f"became {' '.join(layers(derivative['shapes']))}")
        elif reason_for(name) is None:
            failures.append(f"pin {name} moved without a reason: {describe(reference)} "
                            f"became {describe(derivative)} um")
        else:
            classes[name] = MOVED
            notes[name] = reason_for(name)

    # Record stream row
    east_shift = None
    if east_names:
        east_failures, east_shift = check_east_row(east_names, reference_pins, derivative_pins,
                                                   reference_size, derivative_size)
        failures += east_failures
        for name in east_names:
            if east_shift is not None:
                classes[name] = EAST
                notes[name] = f"y shift {east_shift:+.3f} um"

    # Supply pins
    supplies = [name for name in sorted(classes)
                if name in reference_pins and reference_pins[name]["use"] in ("POWER", "GROUND")]
    if supplies:
        print()
        print("Supply pins are compared by layer and shape count.")
        print(f"{'Pin':<8} {'Use':<8} {'Layers':<12} {'Reference':>10} {'Derivative':>11}   Class")
        for name in supplies:
            derivative_count = len(derivative_pins[name]["shapes"]) if name in derivative_pins else 0
            print(f"{name:<8} {reference_pins[name]['use']:<8} {' '.join(layers(reference_pins[name]['shapes'])):<12} "
                  f"{len(reference_pins[name]['shapes']):>10} {derivative_count:>11}   {classes[name]}"
                  + (f": {notes[name]}" if name in notes else ""))

    # Macros
    print()
    print("Macros keep their orientation; the shift is derivative less reference.")
    print(f"{'Instance':<30} {'Master':<34} {'Reference (um)':>20} {'Derivative (um)':>20} {'Orient':>7} "
          f"{'Shift (um)':>20}")
    for name in sorted(set(reference_macros) | set(derivative_macros)):
        if name not in derivative_macros:
            failures.append(f"macro {name} lost")
            continue
        if name not in reference_macros:
            failures.append(f"macro {name} added")
            continue
        master, x, y, orient = reference_macros[name]
        new_master, new_x, new_y, new_orient = derivative_macros[name]
        if new_master != master:
            failures.append(f"macro {name} changed master: {master} became {new_master}")
        if new_orient != orient:
            failures.append(f"macro {name} changed orientation: {orient} became {new_orient}")
        orientation = orient if new_orient == orient else f"{orient}/{new_orient}"
        print(f"{name:<30} {master:<34} {x:>9.3f} {y:>10.3f} {new_x:>9.3f} {new_y:>10.3f} {orientation:>7} "
              f"{new_x - x:>+9.3f} {new_y - y:>+10.3f}")

    # Classes
    print()
    print("Every pin falls in one class.")
    for label in (EQUAL, EAST, MOVED, FAILED):
        names = [name for name in sorted(classes) if classes[name] == label]
        if names:
            print(f"{label:<26} {len(names):>4}  {compress(names)}")
    if east_shift is not None:
        macro = next((name for name in derivative_macros if name.startswith(EAST_MACRO + ".")), None)
        moved = ""
        if macro and macro in reference_macros:
            moved = f" ({EAST_MACRO} moved {derivative_macros[macro][2] - reference_macros[macro][2]:+.3f} um in y)"
        print(f"{EAST_PINS} y shift {east_shift:+.3f} um, because {EAST_REASON}{moved}")
    for name in sorted(notes):
        if classes[name] == MOVED:
            print(f"{name} moved: {notes[name]}")

    # Per-pin table
    if arguments.out:
        with open(arguments.out, "w") as table:
            table.write("pin\tuse\tclass\treference\tderivative\tnote\n")
            for name in sorted(classes):
                reference = describe(reference_pins[name]) if name in reference_pins else "-"
                derivative = describe(derivative_pins[name]) if name in derivative_pins else "-"
                use = (reference_pins.get(name) or derivative_pins[name])["use"]
                table.write(f"{name}\t{use}\t{classes[name]}\t{reference}\t{derivative}\t{notes.get(name, '')}\n")

    print()
    for failure in failures:
        print(f"FAILED {failure}")
    if failures:
        print(f"{len(failures)} failures")
        sys.exit(1)
    print("Every pin equal, moved with the east edge or moved with its reason; every macro in its orientation")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Compare the abstracts and macro places of two layouts.")
parser.add_argument("files", nargs="+", metavar="FILE",
                    help="reference LEF, changed LEF, then optionally reference DEF and changed DEF")
parser.add_argument("--derivative", action="store_true",
                    help="the changed layout has another outline: class each pin instead of requiring equality")
parser.add_argument("--moved", nargs=2, action="append", metavar=("PATTERN", "REASON"),
                    help="pins that may move on the new outline, with the reason")
parser.add_argument("--out", help="per-pin table of the derivative comparison")
arguments = parser.parse_args()

if arguments.derivative:
    if len(arguments.files) != 4:
        parser.error("--derivative takes both LEFs and both DEFs")
    compare_derivative(arguments)
else:
    if len(arguments.files) not in (2, 4) or arguments.moved or arguments.out:
        parser.error("two LEFs, optionally two DEFs; --moved and --out only with --derivative")
    compare_equal(arguments.files)
