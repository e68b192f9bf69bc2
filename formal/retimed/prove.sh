#!/bin/bash
set -u

# EXPECT is pass, or fail for a spoilt form, where each part must end with a counterexample
work=$1 sources=$2 base=$3 expect=$4
shift 4
formal=$(cd "$(dirname "$0")" && pwd)
sources=$(realpath -e "$sources") || exit 1
base=$(realpath -e "$base") || exit 1
mkdir -p "$work"
label=retimed-equivalence
[ "$expect" = pass ] || label=retimed-equivalence-selftest

failed=0
for proof in "$@"; do
    job=${proof%%:*}
    task=${proof#*:}
    sed -e "s|@SRC@|$sources|" -e "s|@BASE@|$base|" -e "s|@FORMAL@|$formal|" "$formal/$job.sby" > "$work/$job.sby"
    rm -rf "$work/${job}_$task"
    start=$(date +%s)
    (cd "$work" && sby -f "$job.sby" "$task" > "${job}_$task.log" 2>&1)
    status=$?
    seconds=$(( $(date +%s) - start ))
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/${job}_$task.log" | tail -1)
    verdict=${verdict:-ERROR}
    echo "$label: $job $task: ${verdict} ($seconds s, sby exit $status)"
    if [ "$expect" = pass ] && [ "$verdict" != PASS -o $status -ne 0 ]; then
        failed=1
    elif [ "$expect" = fail ] && [ "$verdict" != FAIL ]; then
        failed=1
    fi
done
exit $failed
