# ==============================================================================
# floorplan_deep.py
# Outline, macro, channel and pin plan, deep-store derivative
# ==============================================================================

import fnmatch
import math
import os
import sys

ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
GRID = 0.005

cells_file, outline_file, macros_file, pins_file = sys.argv[1:5]
setting = os.environ


def number(name):
    return float(setting[name])


def snap(value, step):
    return round(round(value / step) * step, 3)


# ------------------------------------------------------------------------------
# Design summary
# ------------------------------------------------------------------------------

cells, ports, output_registers = [], [], {}
with open(cells_file) as summary:
    for line in summary:
        kind, *fields = line.rstrip("\n").split("\t")
        if kind == "cell":
            name, master, master_type, width, height = fields
            cells.append((name, master, master_type, float(width), float(height)))
        elif kind == "port":
            ports.append(fields[0])
        elif kind == "output_register":
            output_registers.setdefault(fields[0], []).append(fields[1])

macros = {name: (master, width, height) for name, master, kind, width, height in cells if kind == "BLOCK"}
cell_area = sum(width * height for _, _, kind, width, height in cells if kind != "BLOCK")
macro_area = sum(width * height for _, width, height in macros.values())


def macro(wrapper):
    found = [name for name in macros if fnmatch.fnmatch(name, f"{wrapper}.*")]
    if len(found) != 1:
        sys.exit(f"floorplan: {len(found)} macros inside {wrapper}")
    return found[0]


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Starting utilization counts the cells before the scan swap and the macros.
# A frozen outline keeps its size whatever the netlist.
core_area = (cell_area + macro_area) / (number("CORE_UTILIZATION") / 100)
core_height = snap(math.sqrt(core_area / number("CORE_ASPECT")), ROW_HEIGHT)
core_width = snap(core_area / core_height, SITE_WIDTH)
if setting.get("CORE_WIDTH") and setting.get("CORE_HEIGHT"):
    core_width = snap(number("CORE_WIDTH"), SITE_WIDTH)
    core_height = snap(number("CORE_HEIGHT"), ROW_HEIGHT)
print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, starting utilization "
      f"{100 * (cell_area + macro_area) / (core_width * core_height):.2f}%")
margin_x = snap(number("CORE_MARGIN"), SITE_WIDTH)
margin_y = snap(number("CORE_MARGIN"), ROW_HEIGHT)
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Rows of macros along the north, east and south edges, pins towards the logic.
# Positions are from the core's south-west corner.
channel = number("MACRO_CHANNEL")
placements = {}


def size(wrapper):
    _, width, height = macros[macro(wrapper)]
    return width, height


width, height = size("u_fft_buf1")
x = number("MACRO_NORTH_X")
placements["u_fft_buf1"] = (x, core_height - height, "R0")
placements["u_fft_buf0"] = (x, core_height - 2 * height - channel, "R0")

# The east column leaves a corridor to the core edge, through which the
# channels' east ends reach the logic below. The snapshot macros may be
# taller than the log, so each is stacked by its own height.
width, height = size("u_log_ram")
x = core_width - width - number("MACRO_EAST_GAP")
y = core_height
for wrapper in ("u_log_ram", "u_snap_ram1", "u_snap_ram0"):
    y -= size(wrapper)[1]
    placements[wrapper] = (x, y, "R0")
    y -= channel

width, height = size("u_sincos_ram")
x = number("MACRO_SOUTH_X")
placements["u_sincos_ram"] = (x, 0.0, "MX")
placements["u_sched_ram"] = (x + width + number("MACRO_SOUTH_GAP"), 0.0, "MX")

# Stacked pairs: the upper macro's output registers may use the channel below it
channels = [("u_fft_buf1", "u_fft_buf0"), ("u_log_ram", "u_snap_ram1"), ("u_snap_ram1", "u_snap_ram0")]

halo = number("MACRO_HALO")
with open(outline_file, "w") as outline:
    outline.write(f"initialize_floorplan -site {setting['SITE']} \\\n"
                  f"  -die_area  {{0 0 {die_width:.3f} {die_height:.3f}}} \\\n"
                  f"  -core_area {{{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}}}\n")

plan = open(macros_file, "w")

for wrapper, (x, y, orientation) in placements.items():
    x = round(math.floor((margin_x + x) / SITE_WIDTH + 1e-6) * SITE_WIDTH, 3)
    y = snap(margin_y + y, GRID)
    plan.write(f"place_macro -macro_name {macro(wrapper)} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}\n")
plan.write(f"\ncut_rows -halo_width_x {halo} -halo_width_y {halo}\n\n")

plan.write("set block [ord::get_db_block]\nset dbu [$block getDbUnitsPerMicron]\n")

# The corridor east of the column carries the channels' wires down to the
# logic, so global placement leaves it free of cells.
x_low = margin_x + placements["u_log_ram"][0] + size("u_log_ram")[0] + halo
y_low = margin_y + placements["u_snap_ram0"][1] - 2 * halo
box = " ".join(f"[expr {{round({v:.3f} * $dbu)}}]" for v in (x_low, y_low, margin_x + core_width, margin_y + core_height))
plan.write(f"\n# East corridor: wires only\n[odb::dbBlockage_create $block {box}] setSoft\n")

# A strip along the column's west side takes the wires from the channels'
# west mouths. It reaches down to the pin escape of the lowest macro, since
# the wires turn at that corner.
x_high = margin_x + placements["u_log_ram"][0] - halo
y_low = margin_y + placements["u_snap_ram0"][1] - halo - number("MACRO_PIN_ESCAPE")
box = " ".join(f"[expr {{round({v:.3f} * $dbu)}}]"
               for v in (x_high - number("MACRO_MOUTH_STRIP"), y_low, x_high, margin_y + core_height))
plan.write(f"\n# West strip: wires only\n[odb::dbBlockage_create $block {box}] setSoft\n")

# Macros whose pins face the open core keep a strip in front of the pins free
# of cells from global placement, so that the pin wires can fan out.
escape = number("MACRO_PIN_ESCAPE")
for wrapper in ("u_fft_buf0", "u_snap_ram0", "u_sincos_ram", "u_sched_ram"):
    x, y, orientation = placements[wrapper]
    width, height = size(wrapper)
    x_low, x_high = margin_x + x - halo, margin_x + x + width + halo
    if orientation == "MX":
        y_low = margin_y + y + height + halo
    else:
        y_low = margin_y + y - halo - escape
    box = " ".join(f"[expr {{round({v:.3f} * $dbu)}}]" for v in (x_low, y_low, x_high, y_low + escape))
    plan.write(f"\n# {wrapper}: pin escape\n[odb::dbBlockage_create $block {box}] setSoft\n")
for upper, lower in channels:
    x_low = margin_x + placements[upper][0]
    x_high = x_low + size(upper)[0]
    y_high = margin_y + placements[upper][1]
    y_low = margin_y + placements[lower][1] + size(lower)[1]
    box = " ".join(f"[expr {{round({v:.3f} * $dbu)}}]" for v in (x_low, y_low, x_high, y_high))
    region = f"channel_{upper[2:]}"
    plan.write(f"\n# {region}: output registers of {upper} only\n")
    plan.write(f"set region [odb::dbRegion_create $block {region}]\n")
    plan.write("$region setRegionType EXCLUSIVE\n")
    plan.write(f"odb::dbBox_create $region {box}\n")
    plan.write(f"set group [odb::dbGroup_create $region {region}]\n")
    for register in output_registers.get(macro(upper), []):
        plan.write(f"$group addInst [$block findInst {{{register}}}]\n")
plan.close()

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def bus(pattern):
    def key(name):
        base, _, index = name.partition("[")
        return (base, int(index.rstrip("]")) if index else -1)
    return sorted((p for p in ports if fnmatch.fnmatchcase(p, pattern)), key=key)


west = bus("clk_core") + bus("clk_smp") + bus("clk_ring") + bus("clk_shift") \
     + bus("rst_*") + bus("adc_i*") + bus("adc_q*")
south_ring = bus("ring_*") + bus("test_mode") + bus("scan_en")
south_scan = bus("scan_in*") + bus("scan_out*")
east = bus("rec_*")

placed = set(west + south_ring + south_scan + east)
missing = [p for p in ports if p not in placed]
if missing:
    sys.exit(f"floorplan: ports without a side: {' '.join(missing)}")

pitch = number("PIN_PITCH")
pins = open(pins_file, "w")


def row(names, start, along):
    for i, name in enumerate(names):
        position = snap(start + i * pitch, 0.01)
        x, y, layer = along(position)
        size = "{0.3 1.0}" if layer == setting["PIN_LAYER_V"] else "{1.0 0.3}"
        pins.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                   f"-pin_size {size} -force_to_die_boundary\n")


# West edge from the south-west corner upwards
row(west, margin_y + 10.0, lambda p: (0.0, p, setting["PIN_LAYER_H"]))

# South edge: ring and test control west of the table SRAM, scan east of the
# schedule SRAM
row(south_ring, margin_x + 20.0, lambda p: (p, 0.0, setting["PIN_LAYER_V"]))
scan_start = margin_x + placements["u_sched_ram"][0] + size("u_sched_ram")[0] + 2 * halo
row(south_scan, scan_start, lambda p: (p, 0.0, setting["PIN_LAYER_V"]))

# East edge, below the recorder SRAMs
free_top = margin_y + placements["u_snap_ram0"][1] - 2 * halo
start = max(margin_y + 10.0, (margin_y + free_top) / 2 - len(east) * pitch / 2)
row(east, start, lambda p: (die_width, p, setting["PIN_LAYER_H"]))
pins.close()

if scan_start + len(south_scan) * pitch > margin_x + core_width:
    sys.exit("floorplan: scan pins run past the south-east corner")

print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
      f"core {core_width:.2f} x {core_height:.2f} um, "
      f"utilization {100 * (cell_area + macro_area) / (core_width * core_height):.2f}%")
