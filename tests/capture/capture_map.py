#!/usr/bin/env python3
# ============================================================================
# capture_map.py
# Flop and macro access for the capture bench
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SCAN_CELLS = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
ROOTS = {
    "core": "u_occ_core.u_mode_mux.u_cell",
    "smp": "u_occ_smp.u_mode_mux.u_cell",
    "ring": "u_ring_clk_mux.u_mux.u_cell",
}
GATE_CELL = "sg13g2_slgcp_1"
GATE_MARK = ".u_gate_"
CLOCK_BUFFER = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$")
MACRO_STATE = {
    "1P": ("i_SRAM_1P_behavioral_bm_bist", "memory", ("dr_r",)),
    "2P": ("i_SRAM_2P_behavioral_bm_bist", "mem_arr", ("dr_a_r", "dr_b_r")),
}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(text):
    sys.exit(f"capture map: {text}")


def escaped(name):
    return f"\\{name} "


def net_text(net):
    return net if net.startswith("\\") else net + " "


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    cells = {}
    pins = {}
    current = None
    text = []
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) == "module":
                    continue
                cell, name = match.groups()
                name = name[1:] if name.startswith("\\") else name
                current = name
                cells[name] = cell
                text = [line[match.end():]]
            else:
                text.append(line)
            if ";" in line:
                pins[current] = dict(PIN.findall(" ".join(text)))
                current = None
    return cells, pins


# ============================================================================
# Chains
# ============================================================================

def read_table(path):
    table = {}
    with open(path) as rows:
        for line in rows:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}: expected five fields in {line.strip()}")
            index, domain, length, first, last = fields
            table[int(index)] = (domain, int(length), unescape(first), unescape(last))
    return table


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_order(path):
    chains = {}
    index = None
    with open(path) as plan:
        for line in plan:
            start = re.match(r"\s*stitch_chain\s+(\d+)\s*\{", line)
            if start:
                index = int(start.group(1))
                if index in chains:
                    fail(f"{path}: chain {index} listed twice")
                chains[index] = []
            elif line.strip() == "}":
                index = None
            elif line.strip():
                cell = re.fullmatch(r"\s*\{(.+)\}\s*", line)
                if index is None or not cell:
                    fail(f"{path}: cannot read {line.strip()}")
                chains[index].append(unescape(cell.group(1)))
    return chains


# ============================================================================
# Clock gates
# ============================================================================

def find_banks(cells, pins, chained):
    """Each functional gate with the chained flops that its clock reaches."""
    loads = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            loads.setdefault(net.strip(), []).append((name, pin))

    banks = []
    gates = sorted(name for name, cell in cells.items()
                   if cell == GATE_CELL and GATE_MARK in name and not name.startswith("u_occ_"))
    for gate in gates:
        bank = gate.removesuffix(".u_cell")
        for pin in ("GCLK", "GATE", "CLK", "SCE"):
            if not pins[gate].get(pin, "").strip():
                fail(f"{gate}: no net on {pin}")

        # Buffers and inverters are followed, flops collected, and anything
        # else on the gated clock stops the map
        flops = []
        pending = [pins[gate]["GCLK"].strip()]
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for name, pin in loads.get(net, []):
                cell = cells[name]
                if name == gate and pin == "GCLK":
                    continue
                # The net's own driver: a buffer of the bank's tree
                if CLOCK_BUFFER.match(cell) and pin in ("X", "Y"):
                    continue
                if cell in SCAN_CELLS and pin == "CLK":
                    flops.append(name)
                elif CLOCK_BUFFER.match(cell) and pin == "A":
                    output = pins[name].get("Y" if "_inv_" in cell else "X", "").strip()
                    if not output:
                        fail(f"{bank}: no output net on {name}")
                    pending.append(output)
                elif pin == "CLK" and cell.startswith("sg13g2_df"):
                    fail(f"{bank}: {name} is a plain {cell}, so it is in no chain")
                else:
                    fail(f"{bank}: gated clock reaches pin {pin} of {name} ({cell})")

        if not flops:
            fail(f"{bank}: the gate clocks no flop")
        outside = [name for name in flops if name not in chained]
        if outside:
            fail(f"{bank}: {len(outside)} of {len(flops)} flops in no chain, first {outside[0]}")
        domains = {chained[name][2] for name in flops}
        if len(domains) != 1:
            fail(f"{bank}: flops in domains {', '.join(sorted(domains))}")
        banks.append((bank, gate, domains.pop(), sorted(flops)))
    return banks


# ============================================================================
# Include file
# ============================================================================

def write_includes(directory, flops, roots, macros, banks):
    sizes = [f"localparam int FLOPS  = {len(flops)};", f"localparam int MACROS = {len(macros)};",
             f"localparam int BANKS  = {len(banks)};"]
    Path(directory, "capture_sizes.svh").write_text("\n".join(sizes) + "\n")

    lines = ["task automatic fill_map();"]
    for k, (chain, position, domain, name) in enumerate(flops):
        lines.append(f'  flop_chain[{k}] = {chain}; flop_position[{k}] = {position}; '
                     f'flop_domain[{k}] = "{domain}"; flop_name[{k}] = "{name}";')
    lines += ["endtask", ""]

    lines.append("task sample_dut();")
    for k, (_, _, _, name) in enumerate(flops):
        lines.append(f"  dut_value[{k}] = u_dut.{escaped(name)}.Q;")
    lines += ["endtask", ""]

    # The enable bits of chain 31 have no clock in the reference, so they
    # are left out of its load and sample
    reference = [(k, name) for k, (_, _, domain, name) in enumerate(flops) if domain != "enable"]
    lines.append("task sample_reference();")
    for k, name in reference:
        lines.append(f"  ref_value[{k}] = u_ref.{escaped(name)}.Q;")
    lines += ["endtask", ""]

    lines.append("task force_reference_data();")
    for k, name in reference:
        lines.append(f"  force u_ref.{escaped(name)}.int_fwire_d = ref_load[{k}];")
    lines += ["endtask", ""]

    lines.append("task release_reference_data();")
    for k, name in reference:
        lines.append(f"  release u_ref.{escaped(name)}.int_fwire_d;")
    lines += ["endtask", ""]

    lines.append("task force_reference_roots();")
    for domain, net in roots.items():
        lines.append(f"  force u_ref.{net_text(net)}= ref_{domain}_root;")
    lines += ["endtask", ""]
    for domain, net in roots.items():
        lines.append(f"assign dut_{domain}_root = u_dut.{net_text(net)};")
    lines.append("")

    # Banks behind functional clock gates, and the pulses and enable that
    # each gate sees in the block under test
    index = {name: k for k, (_, _, _, name) in enumerate(flops)}
    lines.append("task automatic fill_banks();")
    lines.append("  foreach (flop_bank[k]) flop_bank[k] = -1;")
    for b, (bank, _, domain, members) in enumerate(banks):
        lines.append(f'  bank_name[{b}] = "{bank}"; bank_domain[{b}] = "{domain}";')
        for name in members:
            lines.append(f"  flop_bank[{index[name]}] = {b};")
    lines += ["endtask", ""]

    lines.append("task sample_bank_enables();")
    for b, (_, gate, _, _) in enumerate(banks):
        lines.append(f"  if (u_dut.{escaped(gate)}.GATE !== 1'b0) bank_enabled[{b}] = 1'b1;")
    lines += ["endtask", ""]

    lines.append("task automatic fill_macro_names();")
    for m, (name, _, _, _, _) in enumerate(macros):
        lines.append(f'  macro_name[{m}] = "{name}";')
    lines += ["endtask", ""]

    lines.append("task preload_macros();")
    lines.append("  for (int word = 0; word < 256; word++) begin")
    for name, core, array, registers, width in macros:
        words = ", ".join(["$urandom"] * ((width + 31) // 32))
        lines.append(f"    u_dut.{escaped(name)}.{core}.{array}[word] = {{{words}}};")
    lines.append("  end")
    for name, core, array, registers, width in macros:
        for register in registers:
            lines.append(f"  u_dut.{escaped(name)}.{core}.{register} = '0;")
    lines += ["endtask", ""]

    lines.append("task copy_macros();")
    lines.append("  for (int word = 0; word < 256; word++) begin")
    for name, core, array, registers, width in macros:
        lines.append(f"    u_ref.{escaped(name)}.{core}.{array}[word] = "
                     f"u_dut.{escaped(name)}.{core}.{array}[word];")
    lines.append("  end")
    for name, core, array, registers, width in macros:
        for register in registers:
            lines.append(f"  u_ref.{escaped(name)}.{core}.{register} = "
                         f"u_dut.{escaped(name)}.{core}.{register};")
    lines += ["endtask", ""]

    # Words and read registers that differ, per macro
    lines.append("task compare_macros();")
    lines.append("  for (int word = 0; word < 256; word++) begin")
    for m, (name, core, array, registers, width) in enumerate(macros):
        lines.append(f"    if (u_ref.{escaped(name)}.{core}.{array}[word] !== "
                     f"u_dut.{escaped(name)}.{core}.{array}[word]) macro_wrong[{m}]++;")
    lines.append("  end")
    for m, (name, core, array, registers, width) in enumerate(macros):
        for register in registers:
            lines.append(f"  if (u_ref.{escaped(name)}.{core}.{register} !== "
                         f"u_dut.{escaped(name)}.{core}.{register}) macro_wrong[{m}]++;")
    lines += ["endtask", ""]

    Path(directory, "capture_access.svh").write_text("\n".join(lines) + "\n")

    # The enable for the second edge is the one that stands after the first
    # edge, so it is read at the falling edge of the gate's clock
    lines = []
    for b, (_, gate, _, _) in enumerate(banks):
        lines.append(f"always @(posedge u_dut.{escaped(gate)}.CLK) if (counting) bank_pulses[{b}]++;")
        lines.append(f"always @(negedge u_dut.{escaped(gate)}.CLK)")
        lines.append(f"  if (counting && bank_pulses[{b}] < capture_edges && "
                     f"u_dut.{escaped(gate)}.GATE !== 1'b0) bank_enabled[{b}] = 1'b1;")
    Path(directory, "capture_banks.svh").write_text("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table", help="chain table: index, domain, length, first, last")
    parser.add_argument("order", help="chain order: one stitch_chain block a chain")
    parser.add_argument("directory", help="folder for the two include files")
    parser.add_argument("--fixed-chain", type=int, default=31)
    parser.add_argument("--fixed-cells",
                        default="u_occ_core.capture_enable,u_occ_smp.capture_enable")
    args = parser.parse_args()

    cells, pins = read_netlist(args.netlist)
    table = read_table(args.table)
    order = read_order(args.order)

    # Order against table and netlist
    if sorted(order) != sorted(table):
        fail(f"chains {sorted(order)} in the order file, {sorted(table)} in the table")
    flops = []
    seen = set()
    for index in sorted(order):
        domain, length, first, last = table[index]
        names = order[index]
        if len(names) != length or names[0] != first or names[-1] != last:
            fail(f"chain {index}: order file gives {len(names)} flops from {names[0]} to "
                 f"{names[-1]}, table {length} from {first} to {last}")
        for position, name in enumerate(names):
            if cells.get(name) not in SCAN_CELLS:
                fail(f"chain {index}: {name} is not a scan flop of the netlist")
            if name in seen:
                fail(f"{name} is in two chains")
            seen.add(name)
            flops.append((index, position, domain, name))

    # Spare flops have their clock on a tie cell and belong to no chain
    tied = {pins[name].get(pin, "").strip() for name, cell in cells.items()
            for pin in ("L_LO", "L_HI") if cell.startswith("sg13g2_tie")}
    unclocked = [name for name, cell in cells.items()
                 if cell in SCAN_CELLS and pins[name].get("CLK", "").strip() in tied]
    unchained = [name for name, cell in cells.items()
                 if cell in SCAN_CELLS and name not in seen and name not in unclocked]
    if unchained:
        fail(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
    if any(name in seen for name in unclocked):
        fail("a chained flop has its clock on a tie cell")

    # Fixed chain, one flop a prefix
    if args.fixed_chain in order:
        fail(f"chain {args.fixed_chain} is stitched, expected it fixed")
    for position, prefix in enumerate(args.fixed_cells.split(",")):
        found = [name for name in cells if name.startswith(prefix + "$") or name == prefix]
        if len(found) != 1:
            fail(f"{len(found)} cells named {prefix} in the netlist")
        flops.append((args.fixed_chain, position, "enable", found[0]))

    # Clock roots, the output net of each mode multiplexer
    roots = {}
    for domain, name in ROOTS.items():
        net = pins.get(name, {}).get("X")
        if net is None:
            fail(f"no output net on {name}")
        roots[domain] = net.strip()

    macros = []
    for name, cell in sorted(cells.items()):
        shape = re.match(r"RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_", cell)
        if not shape:
            continue
        if shape.group(2) != "256":
            fail(f"{name}: {cell} is not a 256-word macro")
        core, array, registers = MACRO_STATE[shape.group(1)]
        macros.append((name, core, array, registers, int(shape.group(3))))

    chained = {name: (chain, position, domain) for chain, position, domain, name in flops}
    banks = find_banks(cells, pins, chained)

    Path(args.directory).mkdir(parents=True, exist_ok=True)
    write_includes(args.directory, flops, roots, macros, banks)
    counts = {}
    for _, _, domain, _ in flops:
        counts[domain] = counts.get(domain, 0) + 1
    summary = ", ".join(f"{domain} {count}" for domain, count in sorted(counts.items()))
    print(f"capture map: {len(flops)} flops ({summary}), {len(macros)} macros, "
          f"{len(unclocked)} unclocked scan flops left out")
    gated = sum(len(members) for _, _, _, members in banks)
    print(f"capture map: {len(banks)} clock gates with {gated} flops")
    for bank, _, domain, members in banks:
        print(f"capture map: bank {bank}, {domain}, {len(members)} flops")


if __name__ == "__main__":
    main()
