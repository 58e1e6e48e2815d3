#!/bin/sh
# Idle power testbench on the RTL, quiet and with faulty inputs

BUILD=${BUILD:-build}
folder=$BUILD/idle_power/bench
rm -rf "$folder"
mkdir -p "$folder"

# build the testbench with the RTL and the kit models of tb/bench.f
grep -v '^tb/' tb/bench.f > "$folder/files.f"
echo tb/idle_power_tb.sv >> "$folder/files.f"
echo "idle_power: building"
if ! verilator --binary --timing --top-module evr_idle_tb -f "$folder/files.f" --timescale 1ns/1ps \
        -Wno-fatal --Mdir "$folder/obj" -j 4 -o bench > "$folder/build.log" 2>&1; then
    echo "idle_power: build failed, see $folder/build.log"
    exit 1
fi

# run the quiet stretch and require a pass with both window figures
echo "idle_power: running without a fault"
"$folder/obj/bench" +test=idle_power +period_ns=7.6 > "$folder/quiet.log" 2>&1
grep '^FIGURE' "$folder/quiet.log"
if ! grep -q '^BENCH PASS' "$folder/quiet.log" || grep -q 'BENCH FAIL' "$folder/quiet.log"; then
    echo "idle_power: the quiet run failed, see $folder/quiet.log"
    exit 1
fi
if [ "$(grep -c '^FIGURE idle_\(start\|end\)_ns ' "$folder/quiet.log")" != 2 ]; then
    echo "idle_power: the quiet run does not print both window figures"
    exit 1
fi

# run one fault and require a failure with a message
# arguments: fault, message
run_fault() {
    log=$folder/fault_$1.log
    echo "idle_power: running with the fault $1"
    "$folder/obj/bench" +test=idle_power +fault="$1" +period_ns=7.6 > "$log" 2>&1
    if grep -q '^BENCH PASS' "$log" || ! grep -q '^BENCH FAIL' "$log"; then
        echo "idle_power: the fault $1 passed, see $log"
        return 1
    fi
    if ! grep -qF -- "$2" "$log"; then
        echo "idle_power: the fault $1 failed without '$2', see $log"
        return 1
    fi
    echo "idle_power: the fault $1 fails with '$2'"
}

failures=0

# A neutron hit on cassette 3 in mid-window, closed by a time marker on every cassette
run_fault hit "event in the idle stretch" || failures=$((failures + 1))

# A read of ID in mid-window
run_fault read "AXI response in the idle stretch" || failures=$((failures + 1))

echo "idle_power: $failures faults passed unnoticed"
[ "$failures" -eq 0 ]
