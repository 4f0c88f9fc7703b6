#!/bin/bash
# Regenerates the committed test cases in a scratch folder and fails if they differ.
set -eu
cd "$(dirname "$0")/.."
scratch=build/check/cases
rm -rf "$scratch"
mkdir -p "$scratch"
python3 model/gen_cases.py "$scratch" >/dev/null
diff -r -q tests/cases "$scratch"
echo "cases match their generator"
