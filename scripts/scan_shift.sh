#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/scan/gaillardia_rtr_scan_tb.sv
netlist=${SCAN_NETLIST:-$root/build/flow/results/asap7/gaillardia_rtr/base/6_final.v}
seed=${SCAN_SEED:-1}

# Exit status 1 is a failed check, 2 a check that could not run.
cannot_run() {
    echo "SCAN FAIL $*"
    exit 2
}

# ARGUMENTS
case_file=""
if [ $# -eq 2 ] && [ "$1" = "--case" ]; then
    case_file=$(realpath "$2") || cannot_run "no case $2"
    [ -f "$case_file" ] || cannot_run "no case $2"
elif [ $# -ne 0 ]; then
    cannot_run "usage: $0 [--case FILE]"
fi

for variable in FLOW_DIR PLATFORM_DIR ASAP7_USE_VT; do
    [ -n "${!variable:-}" ] || cannot_run "$variable is not set"
done
for tool in openroad yosys verilator; do
    command -v $tool > /dev/null || cannot_run "$tool not found"
done
[ -f "$netlist" ] || cannot_run "no netlist $netlist"
gates=("$root"/sim/ICGx1_ASAP7_75t_R.v "$root"/sim/ICGx3_ASAP7_75t_R.v)
for file in "$bench" "${gates[@]}" "$root"/sim/fakeregfile_64x64.v; do
    [ -f "$file" ] || cannot_run "no $file"
done

name=$(basename "$netlist")
name=${name%.*}
[ -n "$case_file" ] && name=case_$(basename "$case_file" .tcl)
out=$root/build/scan/$name
rm -rf "$out"
mkdir -p "$out"
seconds() { echo $(( $(date +%s) - $1 )); }

# NETLIST
# A database is written out as a netlist first, without its physical cells.
step=$(date +%s)
if [ "${netlist##*.}" = "odb" ]; then
    SCAN_DB=$netlist SCAN_NETLIST=$out/written.v timeout 600 \
        openroad -no_init -no_splash -threads 2 -exit "$root"/scripts/scan_netlist.tcl > "$out/written.log" 2>&1 \
        || cannot_run "netlist not written from $netlist, see $out/written.log"
    netlist=$out/written.v
fi
netlist_time=$(seconds $step)

# CHAINS
# The trace gives each chain's length and polarity to the testbench. A case is applied here to
# a copy of the netlist, which is then simulated in place of the original.
step=$(date +%s)
simulated=$netlist
if [ -n "$case_file" ]; then
    simulated=$out/netlist.v
    export SCAN_CASE=$case_file SCAN_CASE_NETLIST=$simulated
fi
SCAN_NETLIST=$netlist SCAN_ARGUMENTS=$out/chains.args timeout 600 \
    openroad -no_init -no_splash -threads 2 -exit "$root"/scripts/scan_chains.tcl > "$out/chains.log" 2>&1
status=$?
grep '^SCAN' "$out/chains.log"
[ $status -eq 124 ] && cannot_run "chain trace time-out"
grep -q '^SCAN FAIL' "$out/chains.log" && { echo "SCAN FAIL"; exit 1; }
[ $status -ne 0 ] && cannot_run "chain trace stopped, see $out/chains.log"
[ -s "$out/chains.args" ] || cannot_run "no chain lengths in $out/chains.args"
trace_time=$(seconds $step)

# CELL MODELS
# Functions come from the kit's Liberty. Yosys leaves out the clock gates, whose models are in sim/.
libraries=()
for vt in $ASAP7_USE_VT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        file=$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2> /dev/null | head -1)
        [ -n "$file" ] || cannot_run "no $group Liberty for $vt"
        libraries+=("$file")
    done
done
step=$(date +%s)
timeout 600 yosys -q -l "$out/cells.log" \
    -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
    || cannot_run "cell models not written, see $out/cells.log"
grep -q '^module ICG' "$out/cells.v" && cannot_run "Yosys wrote a clock gate model of its own"
models_time=$(seconds $step)

# BUILD
# Without C++ optimisation the build takes a third of the time and the run is still short.
step=$(date +%s)
timeout 1800 verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module gaillardia_rtr_scan_tb -Mdir "$out/obj" -o scan_sim \
    "$out/cells.v" "${gates[@]}" "$root"/sim/fakeregfile_64x64.v "$simulated" "$bench" \
    > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && cannot_run "build time-out"
[ $status -ne 0 ] && cannot_run "build error, see $out/build.log"
build_time=$(seconds $step)

# SIMULATION
# Every flop and latch starts from a random value.
step=$(date +%s)
timeout 600 "$out/obj/scan_sim" $(cat "$out/chains.args") +seed=$seed \
    +verilator+rand+reset+2 +verilator+seed+$seed > "$out/shift.log" 2>&1
status=$?
simulation_time=$(seconds $step)
grep '^SCAN' "$out/shift.log"
echo "SCAN seconds netlist $netlist_time trace $trace_time models $models_time build $build_time simulation $simulation_time"
[ $status -eq 124 ] && cannot_run "simulation time-out"
[ $status -ne 0 ] && cannot_run "simulation exit status $status, see $out/shift.log"

# RESULT
# Besides the result lines, only Verilator's closing report may appear.
unparsed=$(grep -v -E '^(SCAN |- )' "$out/shift.log" | head -1)
[ -n "$unparsed" ] && cannot_run "unexpected line in $out/shift.log: $unparsed"
grep -q '^SCAN FAIL' "$out/shift.log" && exit 1
[ "$(grep -c '^SCAN chain [0-7] ' "$out/shift.log")" -eq 8 ] || cannot_run "not eight chain lines in $out/shift.log"
[ "$(grep '^SCAN ' "$out/shift.log" | tail -1)" = "SCAN PASS" ] || cannot_run "no result line in $out/shift.log"
exit 0
