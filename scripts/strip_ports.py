# ==============================================================================
# strip_ports.py
# Copy of a netlist without some output ports
# ==============================================================================

# Usage: strip_ports.py IN.v OUT.v PORT...
# The ports become plain wires, so that an equivalence check compares the
# other outputs only.

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
    text, found = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if not found:
        sys.exit(f"strip_ports: no output {port}")
    header = re.compile(rf"(module\s+\w+\s*\()([^;]*?)\);", re.S)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(",")]
    names = [name for name in names if name.lstrip("\\").strip() != port]
    text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
open(target, "w").write(text)
