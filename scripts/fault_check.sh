#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/fault/gaillardia_rtr_fault_tb.sv
rtl=$root/rtl
out=$root/build/fault/rtl

# Exit status 1 is a failed check, 2 a check that could not run.
cannot_run() {
    echo "FAULT FAIL $*"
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
# A case is applied to a copy of rtl/ under build/fault, never to rtl/ itself.
if [ -n "$case_patch" ]; then
    [ -f "$case_patch" ] || cannot_run "no patch $case_patch"
    out=$root/build/fault/$(basename "$case_patch" .patch)
    rm -rf "$out"
    mkdir -p "$out"
    cp -r "$root/rtl" "$out/rtl"
    patch -d "$out" -p1 --batch --forward --no-backup-if-mismatch < "$case_patch" > "$out/patch.log" 2>&1 \
        || cannot_run "patch does not apply, see $out/patch.log"
    rtl=$out/rtl
fi
mkdir -p "$out"

# BUILD
timeout 600 iverilog -g2012 -s gaillardia_rtr_fault_tb -o "$out/fault.vvp" \
    "$rtl"/*.sv "$root"/sim/*.v "$bench" > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && cannot_run "compile time-out"
[ $status -ne 0 ] && cannot_run "compile error, see $out/compile.log"

# SIMULATION
timeout 600 vvp -n "$out/fault.vvp" > "$out/fault.log" 2>&1
status=$?
grep '^FAULT' "$out/fault.log"
[ $status -eq 124 ] && cannot_run "simulation time-out"
[ $status -ne 0 ] && cannot_run "vvp exit status $status, see $out/fault.log"

# RESULT
grep -q '^FAULT FAIL' "$out/fault.log" && exit 1
grep -q '^FAULT PASS' "$out/fault.log" || cannot_run "no result line in $out/fault.log"
exit 0
