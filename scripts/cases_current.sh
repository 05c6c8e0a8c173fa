#!/usr/bin/env bash
# ============================================================================
# cases_current.sh : committed cases equal a fresh generation
# ============================================================================
set -eu
cd "$(dirname "$0")/.."
scratch=build/ci/cases
rm -rf "$scratch"
mkdir -p "$scratch"
python3 model/generate_cases.py --out "$scratch"

runs=$(ls "$scratch")
[ -n "$runs" ]
for run in $runs; do
    diff -r -q "tests/cases/$run" "$scratch/$run"
done
