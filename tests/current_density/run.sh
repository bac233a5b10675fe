#!/usr/bin/env bash
# Current density check fixtures
set -u

here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../scripts/check_current_density.py"
python=${PYTHON:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Run one case and compare its verdict with the expected one
check() {
    local name=$1 lef=$2 expect=$3 reason=$4 what=$5
    local log="$work/$name.log"
    echo "case  $name: $what"
    "$python" "$script" "$work/$name" fixture --tech-lef "$here/$lef" --lef "$here/cells.lef" --nets VDD \
        --out "$work/$name/report" > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(tail -n 1 "$log")
    if [[ $expect == PASS && $status -eq 0 && $verdict == "current-density: fixture PASS" ]] ||
       [[ $expect == FAIL && $status -eq 1 && $verdict == *FAIL*"$reason"* ]]; then
        echo "ok    $name: $verdict"
    else
        echo "WRONG $name (exit $status, expected $expect with \"$reason\"): $verdict"
        sed 's/^/      /' "$log"
        failed=1
    fi
}

# Build the cases from the good set
for name in good over_limit no_figure unmatched; do
    cp -r "$here/good" "$work/$name"
done
cp "$here/over_limit.csv" "$work/over_limit/ir/VDD.current.csv"
cp "$here/unmatched.csv" "$work/unmatched/ir/VDD.current.csv"

echo "current density fixtures in $here"
check good tech.lef PASS "" \
    "rail, cell pin, via and stripe rows, a clock net and three sign nets, all within their limits"
check over_limit tech.lef FAIL "over the limit, worst VDD Metal1 1.250" \
    "0.5 mA in the 0.4 um Metal1 rail"
check no_figure tech_no_via1.lef FAIL "layer Via1 has no DCCURRENTDENSITY" \
    "technology LEF without the Via1 figure"
check unmatched tech.lef FAIL "lie on no drawn shape of VDD" \
    "a Metal1 row away from every VDD shape"

if [[ $failed -eq 0 ]]; then
    echo "current-density-test: PASS"
else
    echo "current-density-test: FAIL"
fi
exit $failed
