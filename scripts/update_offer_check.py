# ==============================================================================
# update_offer_check.py
# Model update offer held one cycle inside the loop budget
# ==============================================================================

# The bench counts the update latency to the offer, and the context writes
# the pending set at the end of the offer's cycle. The requirement counts to
# that write, so the offer must come at most one cycle before the budget ends.

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run with its bench")
parser.add_argument("--budget", type=int, default=28, help="cycles from the last bin to the pending-set write")
args = parser.parse_args()

try:
    with open(args.report) as stream:
        figures = json.load(stream).get("figures", {})
except (OSError, ValueError) as error:
    sys.exit(f"update offer: {error}")

figure = "bench_max_update_latency_cycles"
if figure not in figures:
    sys.exit(f"update offer: {args.report} has no {figure}")
offer = int(figures[figure])
write = offer + 1
print(f"update offer at cycle {offer}, pending set written in cycle {write}, budget {args.budget}")
if write > args.budget:
    sys.exit(f"update offer: pending set written in cycle {write}, over the budget of {args.budget}")
print("update offer check passed")
