#!/usr/bin/env bash
# Run each make target as one step, keep going after a failure, and close
# with the plain count that CI reads.
set -u
passed=0
failed=0
failures=()
# A step written as target@grade runs with GRADE set to that speed grade.
for target in "$@"; do
  echo "=== step ${target}"
  start=$(date +%s)
  grade=""
  if [[ "${target}" == *@* ]]; then
    grade="${target#*@}"
  fi
  if make --no-print-directory GRADE="${grade}" "${target%@*}"; then
    passed=$((passed + 1))
    echo "=== step ${target}: passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("${target}")
    echo "=== step ${target}: FAILED in $(( $(date +%s) - start )) s"
  fi
done
if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
