#!/usr/bin/env bash
# Runs each make target in turn, goes on after a failure, and ends with a count line.
set -u
passed=0
failed=0
failed_names=()

for target in "$@"; do
    echo "=== make $target"
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
        echo "=== $target: pass"
    else
        failed=$((failed + 1))
        failed_names+=("$target")
        echo "=== $target: FAIL"
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed targets: ${failed_names[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
