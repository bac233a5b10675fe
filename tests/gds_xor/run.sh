#!/usr/bin/env bash
# Base layer XOR fixture runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../scripts/gds_base_xor.py"
python=${PYTHON_EXE:-python3}
out=${1:?usage: run.sh FOLDER}
failed=0

# Write the fixture
rm -rf "$out"
mkdir -p "$out"
"$python" "$here/make_fixture.py" "$out" || { echo "base-xor-test: FAIL: the fixture was not written"; exit 1; }

# Run one case and hold its exit status and lines to the expected ones
check() {
    local name=$1 changed=$2 expect=$3 what=$4
    shift 4
    local log="$out/$name.log"
    echo "case  $name: $what"
    "$python" "$script" "$out/base.gds" "$changed" --top xor_fixture --report "$out/$name.txt" "${@:2}" > "$log" 2>&1
    local status=$?
    local ok=1
    [[ $status -eq $expect ]] || ok=0
    grep -qxF "$1" "$log" || ok=0
    if [[ $expect -eq 1 && $(grep -c "^base-xor: FAIL: " "$log") -ne 1 ]]; then
        ok=0
    fi
    if [[ $ok -eq 1 ]]; then
        echo "ok    $name: exit $status, $1"
    else
        echo "WRONG $name: exit $status, expected $expect with \"$1\""
        sed 's/^/      /' "$log"
        failed=1
    fi
}

check same "$out/base.gds" 0 "the base against itself" \
    "base-xor: metal and via masks that differ: none"
check metal "$out/metal.gds" 0 "one Metal2 wire and one Via1 added" \
    "base-xor: metal and via masks that differ: Metal2 (10/0), Via1 (19/0)"
check moved "$out/base_moved.gds" 1 "one GatPoly moved by one grid step" \
    "base-xor: FAIL: base layer 5/0 (GatPoly.drawing) differs by 0.031400 um2 in 2 polygons and 0 texts, within (6.655,0.1;6.79,3.24)"
check unknown "$out/unknown_layer.gds" 1 "a shape on a layer that the kit does not name" \
    "base-xor: FAIL: 255/0 is no layer of the kit"
check no_fill "$out/no_activ_fill.gds" 1 "the Activ fill left out" \
    "base-xor: FAIL: 1/22 (Activ.filler) is missing in the changed GDS"
check no_top "$out/base.gds" 2 "a top cell that the changed GDS does not have" \
    "base-xor: ERROR: $out/base.gds has no cell no_such_top" --changed-top no_such_top
check no_file "$out/absent.gds" 2 "a changed GDS that does not exist" \
    "base-xor: ERROR: $out/absent.gds does not exist"

if [[ $failed -eq 0 ]]; then
    echo "base-xor-test: PASS"
else
    echo "base-xor-test: FAIL"
fi
exit $failed
