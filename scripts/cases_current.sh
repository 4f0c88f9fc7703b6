#!/bin/bash
# Regenerates the model's test cases in a scratch folder and fails if a committed one differs.
set -eu
cd "$(dirname "$0")/.."
scratch=build/check/cases
rm -rf "$scratch"
mkdir -p "$scratch"
python3 model/gen_cases.py "$scratch" >/dev/null
count=0
for folder in "$scratch"/*/; do
  name=$(basename "$folder")
  diff -r -q "tests/cases/$name" "$folder"
  count=$((count + 1))
done
[ "$count" -gt 0 ]
echo "$count cases match their generator"
