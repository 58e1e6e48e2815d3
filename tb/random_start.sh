#!/bin/sh
# Testbench runs from random start states

BUILD=${BUILD:-build}
SEEDS=${SEEDS:-"1 2 3 4"}
TESTS=${TESTS:-"smoke bursts workload wrap slots idle enable edges histogram axireset bist bist_march resets join_order offers rejoin join_edge"}
folder=$BUILD/random_start
mkdir -p "$folder"

# build the RTL bench with every variable set at random
echo "building the testbench in $folder"
if ! verilator --binary --timing --top-module evr_tb -f tb/bench.f --timescale 1ns/1ps -Wno-fatal \
    --x-initial unique --x-assign unique --Mdir "$folder/obj" -j 4 -o bench > "$folder/build.log" 2>&1; then
    echo "build failed, see $folder/build.log"
    exit 1
fi

# build the reset read bench the same way, from the RTL of that list
sed '/^tb\//d' tb/bench.f > "$folder/rtl.f"
echo "building the reset read testbench in $folder"
if ! verilator --binary --timing --top-module evr_reset_read_tb -f "$folder/rtl.f" tb/reset_read_tb.sv --timescale 1ns/1ps \
    -Wno-fatal --x-initial unique --x-assign unique --Mdir "$folder/reset_read_obj" -j 4 -o bench > "$folder/reset_read_build.log" 2>&1; then
    echo "build failed, see $folder/reset_read_build.log"
    exit 1
fi

# run a test from all ones and from each seed: run_starts TEST BENCH [PLUSARGS]
failures=0
run_starts() {
    for start in ones $SEEDS; do
        if [ "$start" = ones ]; then
            start_options="+verilator+rand+reset+1"
        else
            start_options="+verilator+rand+reset+2 +verilator+seed+$start"
        fi
        log=$folder/$1.$start.log
        "$2" $3 +period_ns=7.6 $start_options > "$log" 2>&1
        if grep -q '^BENCH PASS' "$log"; then
            echo "$1 from $start: pass"
        else
            echo "$1 from $start: FAIL, see $log"
            failures=$((failures + 1))
        fi
    done
}

for test in $TESTS; do
    run_starts "$test" "$folder/obj/bench" "+test=$test"
done
run_starts reset_read "$folder/reset_read_obj/bench"

echo "$failures failed runs"
[ "$failures" -eq 0 ]
