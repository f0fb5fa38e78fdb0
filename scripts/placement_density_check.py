# ==============================================================================
# placement_density_check.py
# Target density of global placement against its setting
# ==============================================================================

# Usage: placement_density_check.py GLOBAL_PLACE.log --density D
#
# Global placement raises a target that is too low for the free area by
# itself and goes on with only a warning, so a stage can place at another
# density than the flow's setting. Every region's reported target must equal
# the setting, and a log without one fails.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--density", type=float, required=True)
arguments = parser.parse_args()

# Reported targets by region
region_line = re.compile(r"\[INFO GPL-0014\] Region name: (\S+?)\.?$")
target_line = re.compile(r"\[INFO GPL-0023\] Placement target density:\s+([0-9.]+)")
raise_line = re.compile(r"\[WARNING GPL-0302\] Target density ([0-9.]+) is too low")

region = "top-level"
targets = []
raised = []
with open(arguments.log) as log:
    for line in log:
        if match := region_line.search(line):
            region = match.group(1)
        elif match := target_line.search(line):
            targets.append((region, float(match.group(1))))
        elif match := raise_line.search(line):
            raised.append((region, float(match.group(1))))

if not targets:
    sys.exit(f"placement density: no target density in {arguments.log}")

# Comparison
failures = []
for region, density in raised:
    failures.append(f"{region} target {density:.2f} raised by global placement")
for region, density in targets:
    if abs(density - arguments.density) > 5e-5:
        failures.append(f"{region} placed at {density:.2f}, setting {arguments.density:.2f}")

for region, density in targets:
    print(f"{region:<24} {density:.4f}")
if failures:
    for failure in failures:
        print(f"placement density: {failure}")
    sys.exit(1)
print(f"placement density: {len(targets)} regions at the setting {arguments.density:.2f}")
