# ==============================================================================
# check_removed.py : removed instances against the frozen exceptions
# ==============================================================================
import argparse
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] table")
parser.add_argument("--removed", required=True, help="instances that the transplant removed, one a line")
args = parser.parse_args()

listed = set(tomllib.loads(Path(args.config).read_text())["frozen"]["except"])
removed = set(Path(args.removed).read_text().split())
if not removed:
    sys.exit(f"FAIL {args.removed} names no removed instance")

missing = sorted(removed - listed)
extra = sorted(listed - removed)
for name in missing:
    print(f"removed but not excepted: {name}")
for name in extra:
    print(f"excepted but not removed: {name}")
if missing or extra:
    sys.exit(f"FAIL the {len(removed)} removed instances differ from the {len(listed)} of [frozen] except")
print(f"PASS the {len(removed)} removed instances equal [frozen] except")
