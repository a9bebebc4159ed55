#!/bin/bash
# runs each make target in turn, keeps going after a failure, and ends with a count
set -u
passed=0
failed=0
failed_names=()
for target in "$@"; do
  echo "=== $target"
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names+=("$target")
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "checks: $passed passed, $failed failed"
test "$failed" -eq 0
