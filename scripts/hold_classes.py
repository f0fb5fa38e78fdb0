#!/usr/bin/env python3
# ==============================================================================
# hold_classes.py
# Hold buffers by class, stage and slack
# ==============================================================================

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CLASSES = [
    ("sram", "SRAM inputs", "func"),
    ("scan_domain", "scan data inside a domain", "shift"),
    ("scan_trunks", "shift paths between trunks", "shift"),
    ("ring_core", "ring to core", "shift"),
    ("adc", "ADC inputs", "func"),
    ("other", "other", "func"),
]
MODES = ("func", "shift")


def fail(message):
    print(f"hold classes: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Layout files
# ------------------------------------------------------------------------------

def hold_components(path):
    found = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-" and re.fullmatch(r"hold\d+", fields[1]):
                    found[fields[1]] = fields[2]
    if not inside:
        fail(f"{path} has no COMPONENTS section")
    return found


def read_table(path):
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in text if line.strip()]


# ------------------------------------------------------------------------------
# Timer sessions
# ------------------------------------------------------------------------------

# The first failed session stops the sessions that have not started
STOP = []


def run_timer(args, name, mode, corner, definition, spef, remove="", endpoints="", extract=""):
    if STOP:
        return None
    prefix = os.path.join(args.out, name)
    environment = dict(os.environ, HOLD_DEF=definition, HOLD_SPEF=spef, HOLD_MODE=mode,
                       HOLD_CORNER=corner, HOLD_SDC=args.sdc.format(mode=mode),
                       HOLD_OUT=prefix, HOLD_REMOVE=remove, HOLD_ENDPOINTS=endpoints,
                       HOLD_EXTRACT=extract)
    with open(prefix + ".log", "w") as log:
        result = subprocess.run(shlex.split(args.timer) + [args.script], env=environment,
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(prefix + ".endpoints.tsv"):
        STOP.append(f"timer session {name} failed, see {prefix}.log")
        return None
    return prefix


def run_sessions(args, jobs):
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        prefixes = list(pool.map(lambda job: run_timer(args, *job), jobs))
    if STOP:
        fail(STOP[0])
    return prefixes


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def endpoint_class(name, timing):
    func = timing["func"].get(name)
    shift = timing["shift"].get(name)
    row = func or shift
    if row is None:
        return "other", "not timed"
    if row["kind"] == "macro":
        return "sram", ""
    if row["kind"] == "port":
        return "other", "output port"
    capture = row["domain"]
    if func and func["startpoint"].startswith(("adc_i", "adc_q")):
        return "adc", ""
    launch = shift["launch_domain"] if shift and shift["slack_ns"] != "none" else ""
    start = shift["startpoint"] if shift else ""
    if row["pin"] == "SCD":
        if launch == "port":
            return "other", f"scan input port ({start.split('[')[0]})"
        if launch and capture and launch != capture:
            return "scan_trunks", "scan data"
        if launch and launch == capture:
            return "scan_domain", ""
        return "other", "scan data outside the domains"
    if launch == "ring" and capture == "core":
        return "ring_core", ""
    if launch and capture and launch not in ("port", capture):
        return "scan_trunks", f"{row['pin']} pin {launch} to {capture}"
    if launch == "port" or (func and func["launch_domain"] == "port"):
        port = (start or func["startpoint"]).split("[")[0]
        return "other", f"input port ({port})"
    if not capture:
        return "other", "clock controller registers"
    return "other", f"{row['pin']} pin inside {capture}"


PRIORITY = [key for key, _, _ in CLASSES]


def classify(buffers, timing):
    classes = {}
    notes = {}
    mixed = 0
    for buffer in buffers:
        found = [endpoint_class(name, timing) for name in buffer["endpoints"].split(",") if name]
        if not found:
            found = [("other", "no endpoint")]
        if len({key for key, _ in found}) > 1:
            mixed += 1
        key, note = min(found, key=lambda item: PRIORITY.index(item[0]))
        classes[buffer["buffer"]] = key
        notes[buffer["buffer"]] = note
    return classes, notes, mixed


# ------------------------------------------------------------------------------
# Parasitics with buffers taken out
# ------------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


# The input and output net of every buffer are joined at the buffer's place
def merged_spef(source, target, buffers):
    parent = {}

    def root(net):
        while net in parent:
            net = parent[net]
        return net

    # The same nets survive as in the timer: a port's net, else the input net
    for buffer in buffers:
        head, tail = root(buffer["input_net"]), root(buffer["output_net"])
        if buffer["output_port"] != "0":
            parent[head] = tail
        else:
            parent[tail] = head

    with open(source) as text:
        lines = text.read().split("\n")

    nets = {line.split()[1] for line in lines if line.startswith("*D_NET")}
    index = {}
    start = lines.index("*NAME_MAP") + 1
    for position in range(start, len(lines)):
        line = lines[position]
        if not line.startswith("*"):
            if line.strip() == "":
                continue
            break
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
        number, name = line.split(" ", 1)
        index[(unescape(name), number in nets)] = number

    def reference(name, net=True):
        if (name, net) not in index:
            fail(f"{name} is not in the name map of {source}")
        return index[(name, net)]

    group_of = {}
    for buffer in buffers:
        for net in (buffer["input_net"], buffer["output_net"]):
            group_of[reference(net)] = reference(root(net))

    # Places of the joined nets' sections and their highest node number
    blocks = {}
    highest = 0
    position = 0
    while position < len(lines):
        if lines[position].startswith("*D_NET"):
            end = lines.index("*END", position)
            net = lines[position].split()[1]
            if net in group_of:
                blocks[net] = (position, end)
                for entry in lines[position:end]:
                    for node in entry.split()[1:3]:
                        head, colon, tail = node.partition(":")
                        if head == net and tail.isdigit():
                            highest = max(highest, int(tail))
            position = end + 1
        else:
            position += 1
    missing = set(group_of) - set(blocks)
    if missing:
        fail(f"{len(missing)} nets of the buffers have no parasitics in {source}")

    # New node names: buffer pins become one node of the root net, internal
    # nodes of a joined net move to a range of their own.
    span = highest + 1
    members = collections.defaultdict(list)
    for net in sorted(group_of):
        if group_of[net] != net:
            members[group_of[net]].append(net)
    offsets = {}
    for group, nets in members.items():
        for number, net in enumerate(nets, 1):
            offsets[net] = number * span
    rename = {}
    count = collections.Counter()
    for buffer in buffers:
        cell = reference(buffer["buffer"], net=False)
        group = group_of[reference(buffer["input_net"])]
        node = f"{group}:{(len(members[group]) + 1) * span + count[group]}"
        count[group] += 1
        rename[f"{cell}:A"] = node
        rename[f"{cell}:X"] = node

    def node_name(node):
        if node in rename:
            return rename[node]
        head, colon, tail = node.partition(":")
        if colon and head in offsets and tail.isdigit():
            return f"{group_of[head]}:{int(tail) + offsets[head]}"
        return node

    def in_group(node, group, pins):
        node = node_name(node)
        return group_of.get(node.partition(":")[0]) == group or node in pins

    removed_pins = set(rename)
    sections = {}
    output = []
    position = 0
    while position < len(lines):
        line = lines[position]
        if not line.startswith("*D_NET"):
            output.append(line)
            position += 1
            continue
        end = lines.index("*END", position)
        block = lines[position:end + 1]
        position = end + 1
        net = block[0].split()[1]
        if net in group_of:
            sections.setdefault(group_of[net], []).append(block)
            output.append(("group", group_of[net]) if group_of[net] == net else None)
            continue
        for number, entry in enumerate(block):
            fields = entry.split()
            if len(fields) == 4 and fields[0].isdigit():
                block[number] = " ".join([fields[0], node_name(fields[1]), node_name(fields[2]), fields[3]])
        output.extend(block)

    def joined(group):
        connections, capacitors, resistors = [], [], []
        total = 0.0
        pins = set()
        for block in sections[group]:
            part = None
            for entry in block[1:-1]:
                if entry.startswith("*") and len(entry.split()) == 1:
                    part = entry
                elif part == "*CONN" and entry.split():
                    pins.add(entry.split()[1])
        for block in sections[group]:
            total += float(block[0].split()[2])
            part = None
            for entry in block[1:-1]:
                if entry in ("*CONN", "*CAP", "*RES"):
                    part = entry
                    continue
                fields = entry.split()
                if not fields:
                    continue
                if part == "*CONN":
                    if fields[1] not in removed_pins:
                        connections.append(entry)
                elif part == "*CAP" and len(fields) == 3:
                    capacitors.append(f"{node_name(fields[1])} {fields[2]}")
                elif part == "*CAP" and len(fields) == 4:
                    # A coupling cap inside the joined net is grounded at the
                    # node of the section that lists it, as the reader does.
                    if in_group(fields[2], group, pins):
                        capacitors.append(f"{node_name(fields[1])} {fields[3]}")
                    else:
                        capacitors.append(f"{node_name(fields[1])} {node_name(fields[2])} {fields[3]}")
                elif part == "*RES" and len(fields) == 4:
                    resistors.append(f"{node_name(fields[1])} {node_name(fields[2])} {fields[3]}")
        block = [f"*D_NET {group} {total:g}", "*CONN", *connections, "*CAP"]
        block += [f"{number} {entry}" for number, entry in enumerate(capacitors, 1)]
        block += ["*RES"] + [f"{number} {entry}" for number, entry in enumerate(resistors, 1)]
        return block + ["*END"]

    with open(target, "w") as text:
        for entry in output:
            if entry is None:
                continue
            if isinstance(entry, tuple):
                text.write("\n".join(joined(entry[1])) + "\n")
            else:
                text.write(entry + "\n")
    return len(sections)


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

def worst(table, names, margin=0.0):
    slacks = [float(table[name]["slack_ns"]) for name in names
              if name in table and table[name]["slack_ns"] != "none"]
    return (min(slacks) if slacks else None), sum(1 for value in slacks if value < margin)


def figure(value):
    return "none" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--cts-def", required=True)
    parser.add_argument("--route-def", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", default="fast")
    parser.add_argument("--second-corner", default="slow",
                        help="corner also timed in each class's own mode, empty for none")
    parser.add_argument("--sdc", default="constraints/olr_{mode}.sdc")
    parser.add_argument("--timer", default="openroad -exit -no_splash -no_init -threads 1")
    parser.add_argument("--script", default="scripts/hold_classes.tcl")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--margin", type=float, default=0.05)
    parser.add_argument("--sram-margin", type=float, default=0.1)
    parser.add_argument("--check-before-eco", action="store_true",
                        help="time the ECO's endpoints on --route-def as well, with extraction")
    args = parser.parse_args()
    for path in (args.definition, args.spef, args.cts_def, args.route_def):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)

    # Stage of each buffer
    cts = hold_components(args.cts_def)
    route = hold_components(args.route_def)
    final = hold_components(args.definition)
    if not final:
        fail(f"{args.definition} holds no hold buffers")
    stage = {}
    for name in final:
        stage[name] = "4_cts" if name in cts else "5_1_global_route" if name in route else "5_4_eco"

    # With every buffer, in each mode and corner
    corners = [args.corner] + ([args.second_corner] if args.second_corner else [])
    runs = [(mode, corner) for corner in corners for mode in MODES]
    prefixes = run_sessions(args, [(f"with.{mode}.{corner}", mode, corner, args.definition, args.spef)
                                   for mode, corner in runs])
    timing = {run: {row["endpoint"]: row for row in read_table(prefix + ".endpoints.tsv")}
              for run, prefix in zip(runs, prefixes)}
    buffers = read_table(prefixes[0] + ".buffers.tsv")
    if {row["buffer"] for row in buffers} != set(final):
        fail("the timer's hold buffers differ from those of the DEF")
    classes, notes, mixed = classify(buffers, {mode: timing[(mode, args.corner)] for mode in MODES})

    # Without the buffers of one class: both modes at the first corner, the
    # class's own mode at the second
    jobs = []
    members = collections.defaultdict(list)
    for buffer in buffers:
        members[classes[buffer["buffer"]]].append(buffer)
    endpoints = {}
    for key, _, own_mode in CLASSES:
        if not members[key]:
            continue
        endpoints[key] = sorted({name for buffer in members[key] for name in buffer["endpoints"].split(",") if name})
        files = [os.path.join(args.out, f"{key}.{kind}") for kind in ("spef", "remove", "endpoints")]
        with open(files[1], "w") as text:
            text.write("\n".join(buffer["buffer"] for buffer in members[key]) + "\n")
        with open(files[2], "w") as text:
            text.write("\n".join(endpoints[key]) + "\n")
        merged_spef(args.spef, files[0], members[key])
        for mode, corner in runs:
            if corner == args.corner or mode == own_mode:
                jobs.append((f"without.{key}.{mode}.{corner}", mode, corner, args.definition, *files))

    # The ECO's own buffers against the routed layout before it, both
    # extracted here, as a measure of the method
    eco = [buffer for buffer in buffers if stage[buffer["buffer"]] == "5_4_eco"]
    if args.check_before_eco and eco:
        eco_endpoints = sorted({name for buffer in eco for name in buffer["endpoints"].split(",") if name})
        files = [os.path.join(args.out, f"eco.{kind}") for kind in ("spef", "remove", "endpoints")]
        with open(files[1], "w") as text:
            text.write("\n".join(buffer["buffer"] for buffer in eco) + "\n")
        with open(files[2], "w") as text:
            text.write("\n".join(eco_endpoints) + "\n")
        merged_spef(args.spef, files[0], eco)
        for mode in MODES:
            jobs.append((f"check.removed.{mode}", mode, args.corner, args.definition, *files))
            jobs.append((f"check.final.{mode}", mode, args.corner, args.definition, "", "", files[2],
                         os.path.join(args.out, f"check.final.{mode}.spef")))
            jobs.append((f"check.route.{mode}", mode, args.corner, args.route_def, "", "", files[2],
                         os.path.join(args.out, f"check.route.{mode}.spef")))
    prefixes = run_sessions(args, jobs)
    without = {}
    for job, prefix in zip(jobs, prefixes):
        without[job[0]] = {row["endpoint"]: row for row in read_table(prefix + ".endpoints.tsv")}

    # ------------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------------

    summary = os.path.join(args.out, "hold_classes.tsv")
    first, second = args.corner, args.second_corner
    with open(summary, "w") as text:
        text.write("class\tmode\tbuffers\tdelay_cells\tarea_um2\tendpoints\tmargin_ns"
                   f"\twithout_{first}_ns\tunder_zero\tunder_margin\twith_{first}_ns\twith_under_margin"
                   f"\tother_mode_without_{first}_ns\tother_mode_with_{first}_ns"
                   f"\twithout_{second}_ns\twith_{second}_ns\t4_cts\t5_1_global_route\t5_4_eco\n")
        for key, label, mode in CLASSES:
            group = members[key]
            if not group:
                text.write(f"{label}\t{mode}" + "\t0" * 4 + "\t" + "\tnone" * 12 + "\n")
                continue
            other = "shift" if mode == "func" else "func"
            names = endpoints[key]
            area = sum(float(buffer["area_um2"]) for buffer in group)
            delay_cells = sum(1 for buffer in group if "dlygate" in buffer["cell"])
            margin = args.margin + (args.sram_margin if key == "sram" else 0.0)
            before, under_zero = worst(without[f"without.{key}.{mode}.{first}"], names)
            _, under_margin = worst(without[f"without.{key}.{mode}.{first}"], names, margin)
            after, after_under_margin = worst(timing[(mode, first)], names, margin)
            other_before, _ = worst(without[f"without.{key}.{other}.{first}"], names)
            other_after, _ = worst(timing[(other, first)], names)
            if second:
                second_before, _ = worst(without[f"without.{key}.{mode}.{second}"], names)
                second_after, _ = worst(timing[(mode, second)], names)
            else:
                second_before = second_after = None
            stages = collections.Counter(stage[buffer["buffer"]] for buffer in group)
            text.write(f"{label}\t{mode}\t{len(group)}\t{delay_cells}\t{area:.1f}\t{len(names)}\t{margin:.2f}"
                       f"\t{figure(before)}\t{under_zero}\t{under_margin}\t{figure(after)}\t{after_under_margin}"
                       f"\t{figure(other_before)}\t{figure(other_after)}"
                       f"\t{figure(second_before)}\t{figure(second_after)}"
                       f"\t{stages['4_cts']}\t{stages['5_1_global_route']}\t{stages['5_4_eco']}\n")

    with open(os.path.join(args.out, "hold_buffers.tsv"), "w") as text:
        text.write("buffer\tcell\tarea_um2\tstage\tclass\tnote\tendpoints\n")
        for buffer in buffers:
            name = buffer["buffer"]
            text.write(f"{name}\t{buffer['cell']}\t{buffer['area_um2']}\t{stage[name]}\t{classes[name]}"
                       f"\t{notes[name]}\t{buffer['endpoints']}\n")

    print(open(summary).read(), end="")
    print(f"buffers serving endpoints of more than one class: {mixed}")
    print("other: " + ", ".join(f"{note or 'none'} {count}" for note, count in collections.Counter(
        notes[name] for name in classes if classes[name] == "other").most_common()))
    gone = (set(cts) | set(route)) - set(final)
    resized = [name for name in final if final[name] != route.get(name, cts.get(name, final[name]))]
    print(f"stages: 4_cts {len(cts)}, 5_3_route {len(route)}, final {len(final)}; "
          f"earlier buffers no longer in the final layout {len(gone)}, resized since {len(resized)}")

    if args.check_before_eco and eco:
        with open(os.path.join(args.out, "check_before_eco.tsv"), "w") as text:
            text.write("mode\tendpoint\tremoved_ns\twith_ns\tfinal_extracted_ns\troute_extracted_ns\terror_ns\n")
            for mode in MODES:
                errors = []
                for name in eco_endpoints:
                    rows = [without[f"check.removed.{mode}"].get(name), timing[(mode, args.corner)].get(name),
                            without[f"check.final.{mode}"].get(name), without[f"check.route.{mode}"].get(name)]
                    if any(row is None or row["slack_ns"] == "none" for row in rows):
                        continue
                    removed, kept, final_here, route_here = (float(row["slack_ns"]) for row in rows)
                    # The route layout's slack read on the sign-off extraction
                    error = removed - (route_here + kept - final_here)
                    errors.append(error)
                    text.write(f"{mode}\t{name}\t{removed:.4f}\t{kept:.4f}\t{final_here:.4f}"
                               f"\t{route_here:.4f}\t{error:.4f}\n")
                errors.sort()
                if errors:
                    print(f"check before the ECO, {mode}: {len(errors)} endpoints, error median "
                          f"{errors[len(errors) // 2]:+.3f} ns, 5% {errors[len(errors) // 20]:+.3f}, "
                          f"95% {errors[len(errors) * 19 // 20]:+.3f}, "
                          f"extremes {errors[0]:+.3f} and {errors[-1]:+.3f}")


if __name__ == "__main__":
    main()
