# ==============================================================================
# equivalence_suspects.py
# Instances that a failed equivalence run points at
# ==============================================================================

# Usage: equivalence_suspects.py FOLDER INSTANCE...
# Reads the log of the job in FOLDER (written by equivalence_job.py), prints
# its diagnosis and verdict lines, and then each given instance that the
# diagnosis names as a suspect. Exits 0 if one is named, 1 if none is, and 2
# if there is no log.

import sys
from pathlib import Path

folder, *instances = sys.argv[1:]
log = Path(folder) / "eqcheck.log"
if not log.is_file():
    print(f"equivalence_suspects: no log in {folder}")
    sys.exit(2)

lines = [line.split("[eqcheck] ", 1)[-1].rstrip() for line in log.read_text().splitlines()
         if "diagnosis:" in line or "Verdict:" in line]
print("\n".join(lines))

named = [instance for instance in instances
         if any(line.startswith(f"diagnosis: suspect: {instance} ") for line in lines)]
for instance in named:
    print(f"named: {instance}")
sys.exit(0 if named else 1)
