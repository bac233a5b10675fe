#!/usr/bin/env bash
# Stricter antenna check fixture runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../scripts/antenna_strict.py"
python=${PYTHON_EXE:-python3}
out=${1:?usage: run.sh FOLDER}
failed=0

# Write the fixture
rm -rf "$out"
mkdir -p "$out"
"$python" "$here/make_fixture.py" "$out" || { echo "antenna-strict-test: FAIL: the fixture was not written"; exit 1; }

# Run one case and hold its exit status and lines to the expected ones
check() {
    local name=$1 expect=$2 line=$3 what=$4
    shift 4
    local log="$out/$name.log"
    echo "case  $name: $what"
    "$python" "$script" "$@" > "$log" 2>&1
    local status=$?
    local ok=1
    [[ $status -eq $expect ]] || ok=0
    grep -qF "$line" "$log" || ok=0
    if [[ $expect -eq 0 ]] && grep -q "FAIL" "$log"; then
        ok=0
    fi
    if [[ $ok -eq 1 ]]; then
        echo "ok    $name: exit $status, $line"
    else
        echo "WRONG $name: exit $status, expected $expect with \"$line\""
        sed 's/^/      /' "$log"
        failed=1
    fi
}

top=antenna_fixture
check high_diode 1 "antenna-strict: FAIL: 7 markers (Ant.b_Metal1 1, Ant.b_Metal2 1" \
    "a gate on Metal1 and Metal2 runs whose diode only Metal3 reaches" \
    run "$out/high_diode.gds" --top $top --out "$out/high_diode"
check low_diode 0 "antenna-strict: $top: PASS" "the same gate with its diode on Metal1" \
    run "$out/low_diode.gds" --top $top --out "$out/low_diode"
[[ -f "$out/low_diode/pass" && ! -f "$out/high_diode/pass" ]] \
    || { echo "WRONG pass files: low_diode must have one and high_diode none"; failed=1; }

# Spoil the passing report in three ways
report="$out/low_diode/antenna.lyrdb"
deck="$out/low_diode/strict.drc"
"$python" - "$report" "$out/two_short.lyrdb" <<'EOF'
import sys
import xml.etree.ElementTree as ElementTree
tree = ElementTree.parse(sys.argv[1])
categories = tree.getroot().find("categories")
for category in list(categories)[-2:]:
    categories.remove(category)
tree.write(sys.argv[2])
EOF
head -c 2000 "$report" > "$out/cut.lyrdb"
check two_short 1 "antenna-strict: FAIL: categories missing from the report: Ant.h Ant.i" \
    "the passing report without its last two categories" \
    check --deck "$deck" --report "$out/two_short.lyrdb"
check cut 1 "does not parse" "the passing report cut short" \
    check --deck "$deck" --report "$out/cut.lyrdb"
check no_report 1 "does not exist" "no report" \
    check --deck "$deck" --report "$out/absent.lyrdb"

# Make the run itself fail
check no_top 1 "klayout exited with" "a top cell that the GDS does not have" \
    run "$out/low_diode.gds" --top no_such_top --out "$out/no_top"
check no_kit 1 "does not exist" "no kit deck" \
    run "$out/low_diode.gds" --top $top --out "$out/no_kit" --kit "$out/absent"

if [[ $failed -eq 0 ]]; then
    echo "antenna-strict-test: PASS"
else
    echo "antenna-strict-test: FAIL"
fi
exit $failed
