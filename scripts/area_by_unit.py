#!/usr/bin/env python3
# ==============================================================================
# area_by_unit.py
# Cells, registers and area of each top-level unit
# ==============================================================================

import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# Cells added by the layout flow, by instance name
CLOCK_TREE = re.compile(r"^(clkbuf_|clknet_|clock_|clk_core_registers|clk_smp_registers|clk_shift_port)")
HOLD = re.compile(r"^hold\d+$")
FILL = re.compile(r"^FILLER_")


def fail(message):
    print(f"area by unit: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Liberty: area, output pins and registers of each cell
# ------------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as text:
            content = text.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", content):
            name = match.group(1)
            depth = 1
            position = match.end()
            start = position
            while depth and position < len(content):
                character = content[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = content[start:position]
            area = re.search(r"^\s*area\s*:\s*([\d.eE+-]+)", body, re.M)
            outputs = set()
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 400]
                if re.search(r"direction\s*:\s*\"?output", head):
                    outputs.add(pin.group(1))
            cells.setdefault(name, {
                "area": float(area.group(1)) if area else None,
                "outputs": outputs,
                "register": re.search(r"\bff\s*\(", body) is not None,
            })
    return cells


# ------------------------------------------------------------------------------
# Flat Verilog netlist
# ------------------------------------------------------------------------------

def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, library):
    with open(path) as text:
        content = re.sub(r"//[^\n]*|/\*.*?\*/", "", text.read(), flags=re.S)
    instances = {}
    for statement in content.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in KEYWORDS:
            continue
        match = re.match(r"([\w$]+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if master not in library:
            fail(f"{path}: {name} is a {master}, which no Liberty file given holds")
        inputs, outputs = set(), set()
        for pin in re.finditer(r"\.([\w$]+)\s*\(((?:[^()]|\\\S+\s)*)\)", body):
            nets = {clean(net) for net in pin.group(2).strip().strip("{}").split(",") if net.strip()}
            nets = {net for net in nets if not re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net)}
            if pin.group(1) in library[master]["outputs"]:
                outputs |= nets
            else:
                inputs |= nets
        instances[name] = {"master": master, "inputs": inputs, "outputs": outputs}
    if not instances:
        fail(f"{path} holds no cells")
    return instances


def read_fill(path):
    count = collections.Counter()
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-" and FILL.match(fields[1]):
                count[fields[2]] += 1
            elif line.startswith("END COMPONENTS"):
                break
    return count


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def rtl_units(path):
    with open(path) as text:
        content = text.read()
    units = re.findall(r"^\s*\w+\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", content, re.M | re.S)
    if not units:
        fail(f"{path} instantiates no u_* unit")
    return list(dict.fromkeys(units))


def named_unit(name, units):
    head = name.split(".", 1)[0]
    return head if head in units and "." in name else None


def assign_units(instances, units):
    """Named cells by their prefix, the rest by the unit of their nearest loads."""
    unit = {name: named_unit(name, units) for name in instances}
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, cell in instances.items():
        for net in cell["outputs"]:
            drivers[net].append(name)
        for net in cell["inputs"]:
            loads[net].append(name)

    # Backwards from the named cells, a level at a time. A cell reached from
    # several units at one level takes the unit of most of its loads.
    ties = 0
    level = sorted(name for name in instances if unit[name])
    while level:
        votes = collections.defaultdict(collections.Counter)
        for name in level:
            for net in instances[name]["inputs"]:
                for driver in drivers[net]:
                    if unit[driver] is None:
                        votes[driver][unit[name]] += 1
        level = []
        for driver in sorted(votes):
            ranked = votes[driver].most_common()
            if len(ranked) > 1:
                ties += 1
            unit[driver] = ranked[0][0]
            level.append(driver)

    # Cells that reach no named cell (port buffers, ties) follow their drivers
    level = sorted(name for name in instances if unit[name])
    while level:
        following = []
        for name in level:
            for net in instances[name]["outputs"]:
                for load in loads[net]:
                    if unit[load] is None:
                        unit[load] = unit[name]
                        following.append(load)
        level = sorted(set(following))
    return unit, ties


def category(name, master, units):
    if CLOCK_TREE.match(name) or "_pad" in name:
        return "clock"
    if HOLD.match(name):
        return "hold"
    # The layout gives every tied pin a tie cell of its own, named after the
    # pin's cell, where synthesis left one tie cell for the whole block.
    if master in ("sg13g2_tielo", "sg13g2_tiehi") and not re.fullmatch(r"_\d+_", name):
        return "tie"
    if named_unit(name, units) or re.fullmatch(r"_\d+_", name):
        return "synthesized"
    return "inserted"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/olr.sv")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="netlist of the final layout")
    parser.add_argument("--final-def", help="DEF of the final layout, for the fill cells")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    units = rtl_units(args.rtl)

    rows = {}
    for stage, path in (("synth", args.synth), ("final", args.final)):
        instances = read_netlist(path, library)
        unit, ties = assign_units(instances, set(units))
        for name, cell in instances.items():
            master = library[cell["master"]]
            if master["area"] is None:
                fail(f"{cell['master']} has no area")
            kind = category(name, cell["master"], set(units)) if stage == "final" else "synthesized"
            if kind == "clock":
                key = "clock tree"
            else:
                key = unit[name] or "top"
            row = rows.setdefault(key, collections.defaultdict(float))
            macro = cell["master"].startswith("RM_")
            row[f"{stage}_cells"] += 1
            row[f"{stage}_registers"] += master["register"]
            row[f"{stage}_macro_area" if macro else f"{stage}_area"] += master["area"]
            if stage == "final":
                row[f"final_{kind}"] += 1
                row[f"final_{kind}_area"] += master["area"]
        print(f"{stage}: {len(instances)} cells, {ties} reached from several units at once")

    missing = [name for name in units if not rows.get(name, {}).get("synth_cells") or not rows[name].get("final_cells")]
    if missing:
        fail("no cells for " + ", ".join(missing))

    fill = read_fill(args.final_def) if args.final_def else {}
    if fill:
        unknown = [master for master in fill if library.get(master, {}).get("area") is None]
        if unknown:
            fail("no area for the fill cells " + ", ".join(unknown))
        row = rows.setdefault("fill", collections.defaultdict(float))
        row["final_fill"] = sum(fill.values())
        row["final_fill_area"] = sum(library[master]["area"] * count for master, count in fill.items())

    order = units + [key for key in ("top", "clock tree", "fill") if key in rows]
    columns = ["synth_cells", "synth_registers", "synth_area", "synth_macro_area", "final_cells",
               "final_registers", "final_area", "final_macro_area", "final_inserted", "final_inserted_area",
               "final_tie", "final_tie_area",
               "final_hold", "final_hold_area", "final_fill", "final_fill_area"]
    total = collections.defaultdict(float)
    with open(args.out, "w") as text:
        text.write("unit\t" + "\t".join(columns) + "\n")
        for key in order:
            row = rows.get(key, {})
            if key != "fill":
                for column in columns:
                    total[column] += row.get(column, 0)
            else:
                total["final_fill"] += row.get("final_fill", 0)
                total["final_fill_area"] += row.get("final_fill_area", 0)
            text.write(key + "\t" + "\t".join(f"{row.get(column, 0):.0f}" if "area" not in column
                                              else f"{row.get(column, 0):.1f}" for column in columns) + "\n")
        text.write("total\t" + "\t".join(f"{total[column]:.0f}" if "area" not in column
                                         else f"{total[column]:.1f}" for column in columns) + "\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
