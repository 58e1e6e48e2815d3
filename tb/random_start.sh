#!/bin/sh
# Testbench runs from random start states

BUILD=${BUILD:-build}
SEEDS=${SEEDS:-"1 2 3 4"}
TESTS=${TESTS:-"smoke bursts workload wrap slots idle enable edges histogram axireset bist bist_march resets join_order offers reset_read rejoin"}
folder=$BUILD/random_start
mkdir -p "$folder"

# build the RTL bench with every variable set at random
echo "building the testbench in $folder"
if ! verilator --binary --timing --top-module evr_tb -f tb/bench.f --timescale 1ns/1ps -Wno-fatal \
    --x-initial unique --x-assign unique --Mdir "$folder/obj" -j 4 -o bench > "$folder/build.log" 2>&1; then
    echo "build failed, see $folder/build.log"
    exit 1
fi

# run each test from all ones and from each seed
failures=0
for test in $TESTS; do
    for start in ones $SEEDS; do
        if [ "$start" = ones ]; then
            start_options="+verilator+rand+reset+1"
        else
            start_options="+verilator+rand+reset+2 +verilator+seed+$start"
        fi
        log=$folder/$test.$start.log
        "$folder/obj/bench" +test="$test" +period_ns=7.6 $start_options > "$log" 2>&1
        if grep -q '^BENCH PASS' "$log"; then
            echo "$test from $start: pass"
        else
            echo "$test from $start: FAIL, see $log"
            failures=$((failures + 1))
        fi
    done
done

echo "$failures failed runs"
[ "$failures" -eq 0 ]
