# ==============================================================================
# layout_views.py
# Small DEF and LEF readers for the project's checks
# ==============================================================================

import os
import re


def lef_sizes():
    """Width, height and class of every cell and macro of the kit views in use."""
    sizes = {}
    files = [os.environ["CELL_LEF"]] + os.environ["SRAM_LEFS"].split()
    for path in files:
        name = kind = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, kind = words[1], "CORE"
            elif words[0] == "CLASS" and name:
                kind = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]), kind)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def lef_outputs():
    """Output pins of every cell and macro of the kit views in use."""
    outputs = {}
    files = [os.environ["CELL_LEF"]] + os.environ["SRAM_LEFS"].split()
    for path in files:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                outputs[name] = set()
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[name].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return outputs


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [float(v) / self.unit for v in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = box

        self.rows = []
        for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count, _, step, _ = m.groups()
            x, y = float(x) / self.unit, float(y) / self.unit
            self.rows.append((site, x, y, x + int(count) * float(step) / self.unit))

        self.components = {}
        section = self.section(text, "COMPONENTS")
        for m in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
            name, master, rest = m.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[self.clean(name)] = (master, float(x) / self.unit, float(y) / self.unit, orient, status)
            else:
                self.components[self.clean(name)] = (master, None, None, None, "UNPLACED")

        self.pins = {}
        section = self.section(text, "PINS")
        for m in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", section, re.S):
            name, rest = m.groups()
            layer = re.search(r"LAYER\s+(\S+)", rest)
            place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            self.pins[self.clean(name)] = (layer.group(1) if layer else None,
                                           float(place.group(2)) / self.unit if place else None,
                                           float(place.group(3)) / self.unit if place else None,
                                           use.group(1) if use else "SIGNAL")

        self.nets = {}
        section = self.section(text, "NETS")
        for m in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
            name, rest = m.groups()
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
            layers = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest)
            self.nets[self.clean(name)] = ([(self.clean(c), p) for c, p in connections], layers)

        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", self.section(text, "SPECIALNETS")))

    @staticmethod
    def section(text, name):
        m = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return m.group(1) if m else ""

    @staticmethod
    def clean(name):
        return name.replace("\\", "")

    def core(self):
        """The core is the bounding box of the rows."""
        return (min(r[1] for r in self.rows), min(r[2] for r in self.rows),
                max(r[3] for r in self.rows), max(r[2] for r in self.rows) + 3.78)


def utilization(design, sizes):
    x0, y0, x1, y1 = design.core()
    area = sum(sizes[design.components[name][0]][0] * sizes[design.components[name][0]][1]
               for name in design.components
               if not design.components[name][0].startswith(("sg13g2_fill", "sg13g2_decap"))
               and not name.startswith("spare_"))
    return 100 * area / ((x1 - x0) * (y1 - y0))
