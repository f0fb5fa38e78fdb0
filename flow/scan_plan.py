# ==============================================================================
# scan_plan.py
# Scan chains by domain and location
# ==============================================================================

import fnmatch
import math
import os
import sys

flops_file, plan_file, chains_file = sys.argv[1:4]
setting = os.environ
limit = int(setting["SCAN_CHAIN_PLAN"])
fixed = int(setting["SCAN_FIXED_CHAIN"])
indexes = [i for i in range(int(setting["SCAN_CHAINS"])) if i != fixed]
sync_pattern = setting["SCAN_SYNC_PATTERN"]
BAND = 40.0

# ------------------------------------------------------------------------------
# Flops by domain
# ------------------------------------------------------------------------------

domains = {}
with open(flops_file) as dump:
    for line in dump:
        name, domain, x, y = line.rstrip("\n").split("\t")
        domains.setdefault(domain, []).append((name, float(x), float(y)))

total = sum(len(flops) for flops in domains.values())
counts = {domain: math.ceil(len(flops) / limit) for domain, flops in domains.items()}
if sum(counts.values()) > len(indexes):
    sys.exit(f"scan plan: {total} flops need {sum(counts.values())} chains of at most {limit}")

# Spare chains go where they shorten the longest chain
while sum(counts.values()) < len(indexes):
    longest = max(counts, key=lambda d: len(domains[d]) / counts[d])
    counts[longest] += 1

# ------------------------------------------------------------------------------
# Chains in serpentine order
# ------------------------------------------------------------------------------

chains = []
for domain, flops in sorted(domains.items()):
    def along(flop):
        band = int(flop[2] // BAND)
        return (band, flop[1] if band % 2 == 0 else -flop[1])
    ordered = sorted(flops, key=along)
    pieces = counts[domain]
    for piece in range(pieces):
        chain = ordered[piece * len(ordered) // pieces:(piece + 1) * len(ordered) // pieces]
        # No chain ends on a synchroniser stage, whose output must feed its next stage alone
        names = [flop[0] for flop in chain]
        if fnmatch.fnmatchcase(names[-1], sync_pattern):
            free = [i for i, name in enumerate(names) if not fnmatch.fnmatchcase(name, sync_pattern)]
            if not free:
                sys.exit(f"scan plan: a {domain} chain holds synchroniser stages only")
            names.append(names.pop(free[-1]))
        chains.append((domain, min(flop[1] for flop in chain), names))

# Chain numbers rise from west to east, as the scan pins do
chains.sort(key=lambda chain: chain[1])

with open(plan_file, "w") as plan, open(chains_file, "w") as report:
    for index, (domain, _, names) in zip(indexes, chains):
        plan.write(f"stitch_chain {index} {{\n")
        for name in names:
            plan.write(f"  {{{name}}}\n")
        plan.write("}\n")
        report.write(f"{index}\t{domain}\t{len(names)}\t{names[0]}\t{names[-1]}\n")

print(f"scan plan: {total} flops in {len(chains)} chains, longest "
      f"{max(len(names) for _, _, names in chains)}")
