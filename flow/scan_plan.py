# ==============================================================================
# scan_plan.py
# Scan chains by domain, leaf clock tree and location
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
sync_patterns = setting["SCAN_SYNC_PATTERN"].split()
roots = dict(pair.split(":") for pair in setting["SCAN_DOMAINS"].split())
BAND = 200.0


def is_synchroniser(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in sync_patterns)

# ------------------------------------------------------------------------------
# Flops by domain
# ------------------------------------------------------------------------------

# Each flop comes with the cell that drives its clock pin: its clock gate, or
# the clock mux of its domain when it is ungated.
domains = {}
with open(flops_file) as dump:
    for line in dump:
        name, domain, x, y, clock = line.rstrip("\n").split("\t")
        domains.setdefault(domain, []).append((name, float(x), float(y), clock))

total = sum(len(flops) for flops in domains.values())
counts = {domain: math.ceil(len(flops) / limit) for domain, flops in domains.items()}
if sum(counts.values()) > len(indexes):
    sys.exit(f"scan plan: {total} flops need {sum(counts.values())} chains of at most {limit}")

# Spare chains go where they shorten the longest chain
while sum(counts.values()) < len(indexes):
    longest = max(counts, key=lambda d: len(domains[d]) / counts[d])
    counts[longest] += 1

# ------------------------------------------------------------------------------
# Leaf clock trees
# ------------------------------------------------------------------------------

# Every clock gate's bank gets a tree of its own. The tree stage cuts the
# ungated clk_core registers into 16 tap clusters, quarters of quarters of
# equal count over all core registers, gated ones included, cut across x and
# then y. The same cut is made here on the global placement. The tree stage
# also counts the SRAM clock pins and sees the detailed placement, so a few
# registers next to a cut can end up under the neighbouring tap.
def halves(flops, axis):
    ordered = sorted(flops, key=lambda flop: flop[axis])
    middle = len(ordered) // 2
    return [ordered[:middle], ordered[middle:]]


def quarters(flops):
    return [quarter for half in halves(flops, 1) for quarter in halves(half, 2)]


tree_of = {flop[0]: flop[3] for flops in domains.values() for flop in flops}
quadrants = quarters(domains.get("core", []))
for index, cluster in enumerate(cluster for quadrant in quadrants for cluster in quarters(quadrant)):
    for flop in cluster:
        if flop[3].startswith(roots["core"]):
            tree_of[flop[0]] = f"tap cluster {index}"

# ------------------------------------------------------------------------------
# Order within a domain
# ------------------------------------------------------------------------------

def distance(first, second):
    return abs(first[1] - second[1]) + abs(first[2] - second[2])


# Nearest neighbour from the start, then 2-opt until no reversal shortens it
def path(flops, start):
    left = list(flops)
    order = []
    here = start
    while left:
        here = min(left, key=lambda flop: distance(here, flop))
        left.remove(here)
        order.append(here)
    shorter = True
    while shorter:
        shorter = False
        for i in range(len(order) - 2):
            for j in range(i + 2, len(order) - 1):
                before = distance(order[i], order[i + 1]) + distance(order[j], order[j + 1])
                after = distance(order[i], order[j]) + distance(order[i + 1], order[j + 1])
                if after < before - 0.001:
                    order[i + 1:j + 1] = order[j:i:-1]
                    shorter = True
    return order


# Each tree is taken whole, in serpentine order of the tree centres. A hop
# between two leaf trees is timed across clock paths that part at the trunk
# and takes hold buffers in shift mode.
def along_trees(flops):
    trees = {}
    for flop in flops:
        trees.setdefault(tree_of[flop[0]], []).append(flop)

    def centre(members):
        x = sum(flop[1] for flop in members) / len(members)
        band = int(sum(flop[2] for flop in members) / len(members) // BAND)
        return (band, x if band % 2 == 0 else -x)

    order = []
    here = ("", 0.0, 0.0)
    for members in sorted(trees.values(), key=centre):
        order += path(members, here)
        here = order[-1]
    return order


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

chains = []
for domain, flops in sorted(domains.items()):
    ordered = along_trees(flops)
    pieces = counts[domain]
    for piece in range(pieces):
        chain = ordered[piece * len(ordered) // pieces:(piece + 1) * len(ordered) // pieces]
        # No chain ends on a synchroniser stage, whose output must feed its next stage alone
        names = [flop[0] for flop in chain]
        if is_synchroniser(names[-1]):
            free = [i for i, name in enumerate(names) if not is_synchroniser(name)]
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

crossings = sum(tree_of[first] != tree_of[second]
                for _, _, names in chains for first, second in zip(names, names[1:]))
print(f"scan plan: {total} flops in {len(chains)} chains, longest "
      f"{max(len(names) for _, _, names in chains)}, {crossings} hops between leaf clock trees")
