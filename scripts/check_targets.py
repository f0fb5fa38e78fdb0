# ==============================================================================
# check_targets.py
# Floorplan and scan targets of the placed block
# ==============================================================================

# Usage: check_targets.py FLOORPLAN.def PLACED.def FLOPS.tsv
# FLOPS.tsv gives each scan flop's clock domain, as the stitch stage found it.

import fnmatch
import os
import sys

from layout_views import Def, lef_sizes, utilization

floorplan_def, placed_def, flops_file = sys.argv[1:4]
setting = os.environ
sizes = lef_sizes()
floorplan = Def(floorplan_def)
placed = Def(placed_def)
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


# ------------------------------------------------------------------------------
# Utilization at the start
# ------------------------------------------------------------------------------

# Once the outline is frozen the core must keep its size, and the starting
# utilization of a later netlist is reported against the frozen one.
start = utilization(floorplan, sizes)
target = float(setting["CORE_UTILIZATION"])
frozen = setting.get("CORE_WIDTH", "") and setting.get("CORE_HEIGHT", "")
if frozen:
    fx0, fy0, fx1, fy1 = floorplan.core()
    for label, found, wanted in (("width", fx1 - fx0, setting["CORE_WIDTH"]), ("height", fy1 - fy0, setting["CORE_HEIGHT"])):
        check(abs(found - float(wanted)) < 0.001, f"core {label} {found:.3f} um, frozen outline {wanted} um")
else:
    check(abs(start - target) <= 0.5, f"starting utilization {start:.2f}%, target {target}%")

# A derivative in a chip's slot holds its die to the slot's area and aspect
# in place of the block's own starting utilization, which is printed beside
# the rule's for the record.
if setting.get("SLOT_DIE_MAX"):
    dx0, dy0, dx1, dy1 = placed.die
    die_area = (dx1 - dx0) * (dy1 - dy0)
    aspect = (dx1 - dx0) / (dy1 - dy0)
    wanted = float(setting["SLOT_ASPECT"])
    check(die_area <= float(setting["SLOT_DIE_MAX"]),
          f"die {die_area:.0f} um2 over the slot of {float(setting['SLOT_DIE_MAX']):.0f} um2")
    check(abs(aspect / wanted - 1) <= 0.01, f"die aspect {aspect:.4f}, slot {wanted}")
    print(f"die {dx1 - dx0:.2f} x {dy1 - dy0:.2f} um = {die_area:.0f} um2 "
          f"(slot at most {float(setting['SLOT_DIE_MAX']):.0f} um2), aspect {aspect:.4f}")

# ------------------------------------------------------------------------------
# Macros: inside the core, orientation, keep-outs
# ------------------------------------------------------------------------------

orientations = {"u_fft_buf1": "N", "u_fft_buf0": "N", "u_log_ram": "N", "u_snap_ram1": "N",
                "u_snap_ram0": "N", "u_sincos_ram": "FS", "u_sched_ram": "FS"}
cx0, cy0, cx1, cy1 = placed.core()
macros = {}
for name, (master, x, y, orient, status) in placed.components.items():
    if sizes[master][2] == "BLOCK":
        width, height = sizes[master][:2]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros[name] = (x, y, x + width, y + height)
        check(status in ("FIXED", "COVER"), f"macro {name} is {status}")
        check(cx0 - 1e-3 <= x and cy0 - 1e-3 <= y and x + width <= cx1 + 1e-3 and y + height <= cy1 + 1e-3,
              f"macro {name} lies outside the core")
        wrapper = name.split(".")[0]
        check(orientations.get(wrapper) == orient, f"macro {name} has orientation {orient}")
check(len(macros) == len(orientations), f"{len(macros)} macros, {len(orientations)} planned")

# The deep-store derivative takes larger snapshot macros than the requirements'
# two 256x64 SRAMs, on purpose. Both are printed, and its own must be in place.
snapshot = setting.get("SNAPSHOT_MACRO", "")
snapshot_masters = {name: placed.components[name][0] for name in macros
                    if name.split(".")[0] in ("u_snap_ram0", "u_snap_ram1")}
if snapshot:
    check(len(snapshot_masters) == 2, f"{len(snapshot_masters)} snapshot macros, 2 planned")
    for name, master in sorted(snapshot_masters.items()):
        check(master == snapshot, f"snapshot macro {name} is {master}, the derivative's store is {snapshot}")

halo = float(setting["MACRO_HALO"])
for name, (master, x, y, orient, status) in placed.components.items():
    if sizes[master][2] == "BLOCK" or x is None:
        continue
    x1, y1 = x + sizes[master][0], y + sizes[master][1]
    for macro, (mx0, my0, mx1, my1) in macros.items():
        if x < mx1 + halo and mx0 - halo < x1 and y < my1 + halo and my0 - halo < y1:
            failures.append(f"cell {name} inside the keep-out of {macro}")
            break

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

dx0, dy0, dx1, dy1 = placed.die
sides = [("clk_*", "west"), ("rst_*", "west"), ("adc_*", "west"), ("ring_*", "south"),
         ("scan_*", "south"), ("test_mode", "south"), ("rec_*", "east")]
corner_reach = 0.3 * (dy1 - dy0)
for pin, (layer, x, y, use) in placed.pins.items():
    if use in ("POWER", "GROUND"):
        check(layer == setting["PIN_LAYER_SUPPLY"], f"supply pin {pin} on {layer}")
        continue
    side = next((s for pattern, s in sides if fnmatch.fnmatchcase(pin, pattern)), None)
    if side is None or x is None:
        failures.append(f"pin {pin} has no planned side or no place")
        continue
    actual = {"west": abs(x - dx0) < 1, "east": abs(x - dx1) < 1, "south": abs(y - dy0) < 1}
    check(actual[side], f"pin {pin} is not on the {side} edge")
    if fnmatch.fnmatchcase(pin, "clk_*") or fnmatch.fnmatchcase(pin, "rst_*") or fnmatch.fnmatchcase(pin, "adc_*"):
        check(y - dy0 < corner_reach, f"pin {pin} is far from the south-west corner")
    if fnmatch.fnmatchcase(pin, "ring_*"):
        check(x - dx0 < (dx1 - dx0) / 2, f"pin {pin} lies in the east half")

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

low, high = setting["ROUTING_LAYERS"].split("-")
check(high == setting["TOP_SIGNAL_LAYER"], f"signals routed up to {high}")
check("TopMetal2" not in placed.special_layers, "the grid uses TopMetal2")
signal_layers = {layer for _, layers in placed.nets.values() for layer in layers}
order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
for layer in signal_layers:
    check(order.index(layer) <= order.index(high), f"signal wires on {layer}")

# ------------------------------------------------------------------------------
# Scan chains, traced through the placed netlist
# ------------------------------------------------------------------------------

domain_of = {}
for line in open(flops_file):
    name, domain, *_ = line.rstrip("\n").split("\t")
    domain_of[name.replace("\\", "")] = domain

net_of = {}
for net, (connections, _) in placed.nets.items():
    for component, pin in connections:
        net_of[(component, pin)] = net

limit = int(setting["SCAN_CHAIN_LIMIT"])
sync_pattern = setting["SCAN_SYNC_PATTERN"]


# Repair may put buffers, delay cells or inverter pairs on a chain's nets
PASS_THROUGH = {"sg13g2_buf_": "X", "sg13g2_dlygate": "X", "sg13g2_inv_": "Y"}


def next_stage(net, out_pin):
    """The scan input or scan output that a net reaches, through buffers and inverters."""
    found, queue, seen = [], [(net, 0)], set()
    while queue:
        current, inversions = queue.pop()
        if current in seen or current not in placed.nets:
            continue
        seen.add(current)
        for component, pin in placed.nets[current][0]:
            master = placed.components.get(component, ("",))[0]
            if component == "PIN" and pin == out_pin:
                found.append(("port", None, inversions))
            elif pin == "SCD" or (pin == "D" and master.startswith("sg13g2_dfrbp")):
                found.append(("flop", component, inversions))
            elif pin == "A":
                for prefix, output in PASS_THROUGH.items():
                    if master.startswith(prefix) and (component, output) in net_of:
                        step = 1 if prefix == "sg13g2_inv_" else 0
                        queue.append((net_of[(component, output)], inversions + step))
    return found


for index in range(int(setting["SCAN_CHAINS"])):
    net = net_of.get(("PIN", f"scan_in[{index}]"))
    chain = []
    while net is not None:
        found = next_stage(net, f"scan_out[{index}]")
        flops = [name for kind, name, _ in found if kind == "flop"]
        ports = [inversions for kind, _, inversions in found if kind == "port"]
        if ports and not flops:
            check(ports[0] % 2 == 0, f"chain {index} inverts on its way to scan_out[{index}]")
            break
        if len(flops) != 1 or len(chain) > 2 * limit:
            failures.append(f"chain {index} breaks after {len(chain)} flops")
            chain = None
            break
        check(found[0][2] % 2 == 0, f"chain {index} inverts before flop {flops[0]}")
        chain.append(flops[0])
        net = net_of.get((flops[0], "Q"))
    if chain is None:
        continue
    if net is None:
        failures.append(f"chain {index} does not reach scan_out[{index}]")
        continue
    check(len(chain) <= limit, f"chain {index} holds {len(chain)} flops")
    domains = {domain_of.get(flop, "unknown") for flop in chain if flop in domain_of}
    check(len(domains) <= 1, f"chain {index} mixes domains {sorted(domains)}")
    if chain:
        check(not fnmatch.fnmatchcase(chain[-1], sync_pattern), f"chain {index} ends on {chain[-1]}")
    print(f"chain {index:2d}  {len(chain):4d} flops  {'/'.join(sorted(domains)) or '-'}")

print(f"starting utilization {start:.2f}% (the block's rule: {target:.0f}%"
      + (", not applied in the slot)" if setting.get("SLOT_DIE_MAX") else ")"))
if snapshot:
    store = ", ".join(f"{name.split('.')[0]} {master}" for name, master in sorted(snapshot_masters.items()))
    print(f"snapshot macros {store} (the requirements: two {setting['SNAPSHOT_MACRO_REQUIRED']}, "
          "departed from on purpose)")
for failure in failures[:50]:
    print(f"target missed: {failure}")
if failures:
    print(f"{len(failures)} targets missed")
    sys.exit(1)
print("floorplan and scan targets met")
