#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/xcheck/gaillardia_rtr_xcheck_tb.sv
rtl=$root/rtl
out=$root/build/xcheck/rtl

# Exit status 1 is a failed check, 2 a check that could not run.
cannot_run() {
    echo "XCHECK FAIL $*"
    exit 2
}

# ARGUMENTS
case_patch=""
if [ $# -eq 2 ] && [ "$1" = "--case" ]; then
    case_patch=$(realpath "$2") || cannot_run "no patch $2"
elif [ $# -ne 0 ]; then
    cannot_run "usage: $0 [--case PATCH]"
fi

command -v iverilog > /dev/null || cannot_run "iverilog not found"
command -v vvp > /dev/null || cannot_run "vvp not found"

# PATCHED COPY
# A case is applied to a copy of rtl/ under build/xcheck, never to rtl/ itself.
if [ -n "$case_patch" ]; then
    [ -f "$case_patch" ] || cannot_run "no patch $case_patch"
    out=$root/build/xcheck/$(basename "$case_patch" .patch)
    rm -rf "$out"
    mkdir -p "$out"
    cp -r "$root/rtl" "$out/rtl"
    patch -d "$out" -p1 --batch --forward --no-backup-if-mismatch < "$case_patch" > "$out/patch.log" 2>&1 \
        || cannot_run "patch does not apply, see $out/patch.log"
    rtl=$out/rtl
fi
mkdir -p "$out"

# BUILD
timeout 600 iverilog -g2012 -s gaillardia_rtr_xcheck_tb -o "$out/xcheck.vvp" \
    "$rtl"/*.sv "$root"/sim/*.v "$bench" > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && cannot_run "compile time-out"
[ $status -ne 0 ] && cannot_run "compile error, see $out/compile.log"

# SIMULATION
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
grep '^XCHECK' "$out/xcheck.log"
[ $status -eq 124 ] && cannot_run "simulation time-out"
[ $status -ne 0 ] && cannot_run "vvp exit status $status, see $out/xcheck.log"

# RESULT
grep -q '^XCHECK FAIL' "$out/xcheck.log" && exit 1
grep -q '^XCHECK PASS' "$out/xcheck.log" || cannot_run "no result line in $out/xcheck.log"
exit 0
