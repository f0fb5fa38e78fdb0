# ==============================================================================
# release_check.py
# Verdicts and layout digests of a rebuilt release
# ==============================================================================

import argparse
import hashlib
import json
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--report", nargs=2, action="append", default=[], metavar=("JSON", "NAME"))
parser.add_argument("--layout", nargs=2, action="append", default=[], metavar=("DEF", "SHA256"))
args = parser.parse_args()

if not args.report or not args.layout:
    print("release check: no report or layout given")
    sys.exit(1)

failed = False

for path, name in args.report:
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"FAIL {path}: {error}")
        failed = True
        continue
    verdict = report.get("verdict")
    ok = report.get("name") == name and verdict == "PASS"
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'} {name}: {report.get('name')} SIGNOFF {verdict}, "
          f"{len(report.get('checks', []))} checks")

for path, expected in args.layout:
    try:
        found = digest(path)
    except OSError as error:
        print(f"FAIL {path}: {error}")
        failed = True
        continue
    ok = found == expected
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'} {path}: sha256 {found}")

sys.exit(1 if failed else 0)
