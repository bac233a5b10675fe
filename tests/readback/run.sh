#!/usr/bin/env bash
# Readback comparison of the standalone constraints, on written slack records
# Each case writes the project's worst slack, the standalone file's worst slack and the file's
# credit line, and holds the comparison's exit status and its last line to the expected ones.
set -u

here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../scripts/handoff.py"
out=${1:?usage: run.sh FOLDER}
failed=0
rm -rf "$out"
mkdir -p "$out"

# name, expected exit status, what, project record, standalone record, credit line, expected last line
check() {
    local name=$1 expect=$2 what=$3 written=$4 readback=$5 credit=$6 last=$7
    local folder="$out/$name"
    mkdir -p "$folder"
    printf '%s\n' "$written" > "$folder/written"
    printf '%s\n' "$readback" > "$folder/readback"
    { echo "set_input_delay 1.0 -clock clk -max [get_ports {a}]"; [[ -n $credit ]] && echo "$credit"; } > "$folder/block.sdc"
    echo "case  $name: $what"
    python3 "$script" slack "$folder/block.sdc" "$folder/written" "$folder/readback" > "$folder/log" 2>&1
    local status=$?
    if [[ $status -eq $expect && "$(tail -n 1 "$folder/log")" == "$last" ]]; then
        echo "ok    $name: exit $status, $last"
    else
        echo "WRONG $name: exit $status, expected $expect with \"$last\""
        sed 's/^/      /' "$folder/log"
        failed=1
    fi
}

credit="# reconvergence credit left out: setup 0.325300 hold 0.148000"
fail_line() { echo "handoff: FAIL: $out/$1/block.sdc does not time the top as the project's constraints do"; }

check equal 0 "the same worst slack" \
    "mode func setup 0.3487 hold 0.0696" "mode func setup 0.3487 hold 0.0696" "$credit" \
    "handoff: mode func hold: project +0.0696 ns, standalone +0.0696 ns, equal, credit left out at most 0.1480 ns"
check pessimistic 0 "setup 60.9 ps stricter, within the credit" \
    "mode func setup 0.3487 hold 0.0696" "mode func setup 0.2878 hold 0.0696" "$credit" \
    "handoff: mode func hold: project +0.0696 ns, standalone +0.0696 ns, equal, credit left out at most 0.1480 ns"
check optimistic_setup 1 "setup 75.7 ps more generous, as release 1.4's file at 120 lags" \
    "mode func setup 0.3487 hold 0.0696" "mode func setup 0.4244 hold 0.0696" "$credit" "$(fail_line optimistic_setup)"
check optimistic_hold 1 "hold 0.2 ps more generous" \
    "mode func setup 0.3487 hold 0.0696" "mode func setup 0.3487 hold 0.0698" "$credit" "$(fail_line optimistic_hold)"
check beyond_credit 1 "hold stricter than its credit bound" \
    "mode shift setup 0.9849 hold 0.0696" "mode shift setup 0.9849 hold -0.0800" "$credit" "$(fail_line beyond_credit)"
check no_credit 1 "a file without its credit line" \
    "mode func setup 0.3487 hold 0.0696" "mode func setup 0.3487 hold 0.0696" "" \
    "handoff: FAIL: $out/no_credit/block.sdc gives its reconvergence credit 0 times, not once"
check other_mode 1 "records of two modes" \
    "mode func setup 0.3487 hold 0.0696" "mode shift setup 0.3487 hold 0.0696" "$credit" \
    "handoff: FAIL: $out/other_mode/written holds mode func and $out/other_mode/readback mode shift"
check no_slack 1 "a readback without its hold slack" \
    "mode func setup 0.3487 hold 0.0696" "mode func setup 0.3487" "$credit" \
    "handoff: FAIL: $out/no_slack/readback is not a slack record: 'mode func setup 0.3487'"

if [[ $failed -eq 0 ]]; then
    echo "readback-test: PASS"
else
    echo "readback-test: FAIL"
fi
exit $failed
