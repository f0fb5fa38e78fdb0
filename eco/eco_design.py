# ==============================================================================
# eco_design.py
# Design file naming the patched copy of an ECO
# ==============================================================================

# Usage: eco_design.py DESIGN_JSON SOURCE_DIR OUT_JSON
# RTL and bench files are taken from SOURCE_DIR, where the ECO's patches were
# applied. Bench data stays where it is, since no patch changes it.

import json
import os
import sys

design_file, source_dir, out_file = sys.argv[1:4]
design = json.load(open(design_file))


def patched(path):
    copy = os.path.join(source_dir, path)
    if not os.path.isfile(copy):
        sys.exit(f"eco_design: {copy} not found")
    return copy


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["spec"] = design.get("spec")

with open(out_file, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
