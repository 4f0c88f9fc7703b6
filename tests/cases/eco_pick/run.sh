#!/bin/bash
# Runs flow/eco_pick.py on each case of expected.txt and fails on any pick
# that differs from the expected one, or on a refusal that does not happen.
set -u
here=$(cd "$(dirname "$0")" && pwd)
picker=$here/../../../flow/eco_pick.py
failed=0
cases=0
while read -r line; do
  [[ -z $line || $line == \#* ]] && continue
  files=${line%%->*}
  want=$(echo "${line##*->}" | tr -d ' ')
  args=()
  for name in $files; do args+=("$here/$name"); done
  got=$(python3 "$picker" "${args[@]}" 2>/dev/null)
  status=$?
  [[ $status -ne 0 ]] && got=fail
  cases=$((cases + 1))
  if [[ $got != "$want" ]]; then
    echo "MISS: $line (got $got, exit $status)"
    failed=$((failed + 1))
  fi
done <"$here/expected.txt"
echo "eco_pick cases: $cases run, $failed missed"
[[ $cases -gt 0 && $failed -eq 0 ]]
