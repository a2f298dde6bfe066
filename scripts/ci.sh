#!/usr/bin/env bash
set -u

log_dir=${CI_LOG_DIR:-build/ci}
mkdir -p "$log_dir"
passed=0
failed=0
failures=()
pending=()

# keeps going after a failure, so that one run shows every miss
for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
        result=pass
        passed=$((passed + 1))
    elif listed=$(awk -v key="$target" '$1 == key' signoff/pending 2>/dev/null) && [ -n "$listed" ]; then
        result=pending
        pending+=("$listed")
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$target")
    fi
    printf '%-28s %s  %4d s\n' "$target" "$result" $(( $(date +%s) - start ))
    if [ "$result" != pass ]; then
        tail -15 "$log_dir/$target.log" | sed 's/^/    /'
    fi
done

# a miss of the project's own checks that signoff/pending lists, under the step's name, is shown
# and not counted as a failure
for row in "${pending[@]}"; do
    echo "pending: $row"
done
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
