#!/bin/sh
# Bench runs on faulty copies of the RTL

BUILD=${BUILD:-build}
folder=$BUILD/bench_faults
rm -rf "$folder"
mkdir -p "$folder"

# build a copy of the sources with one line changed and require a run to fail with a message
# arguments: name, run, file, line as written, faulty line, message
# The runs reset_read and bist_ports are the benches tb/reset_read_tb.sv and tb/bist_ports_tb.sv; every
# other run is one of evr_tb.
run_fault() {
    name=$1
    run=$2
    file=$3
    copy=$folder/$name
    mkdir -p "$copy"
    cp -r rtl tb tests "$copy/"
    if [ "$(grep -cF -- "$4" "$copy/$file")" != 1 ]; then
        echo "$name: $file does not hold the line to change exactly once"
        return 1
    fi
    python3 -c 'import sys; p, old, new = sys.argv[1:]; t = open(p).read(); open(p, "w").write(t.replace(old, new))' \
        "$copy/$file" "$4" "$5"
    echo "$name: building"
    if [ "$run" = reset_read ] || [ "$run" = bist_ports ]; then
        sed '/^tb\//d' tb/bench.f > "$copy/rtl.f"
        build_files="-f rtl.f tb/${run}_tb.sv"
        top=evr_${run}_tb
    else
        build_files="-f tb/bench.f"
        top=evr_tb
    fi
    if ! (cd "$copy" && verilator --binary --timing --top-module $top $build_files --timescale 1ns/1ps \
            -Wno-fatal --Mdir obj -j 4 -o bench > build.log 2>&1); then
        echo "$name: build failed, see $copy/build.log"
        return 1
    fi
    echo "$name: running $run"
    (cd "$copy" && obj/bench +test="$run" +period_ns=7.6 +error_limit=1000 > "$run.log" 2>&1)
    grep '^FIGURE' "$copy/$run.log"
    if grep -q '^BENCH PASS' "$copy/$run.log"; then
        echo "$name: $run passed the faulty copy"
        return 1
    fi
    if ! grep -qF -- "$6" "$copy/$run.log"; then
        echo "$name: $run failed without '$6', see $copy/$run.log"
        return 1
    fi
    echo "$name: $run fails with '$6'"
}

failures=0

# Clusters close one tick before LONGEST, which leaves the events unchanged but frees a slot between words.
run_fault close_early workload rtl/evr_cluster_entry.v \
    "(word_low_gap <= cfg_longest)" "(word_low_gap < cfg_longest)" \
    "of the cycles, below" || failures=$((failures + 1))

# The two-entry buffers of the time order and the mapper take a record only while empty, one every second cycle.
run_fault half_rate_order workload rtl/evr_event_buffer.v \
    "assign full = tail_valid;" "assign full = tail_valid | head_valid;" \
    "histogram updates per 1000 cycles, below" || failures=$((failures + 1))

# A set enable bit takes effect at once, so a cassette joins while its own records still wait in the
# time order. STATUS then shows the enable too early, and the joining time drops more of its words.
run_fault enable_at_once enable rtl/evr_regs.v \
    "assign enable_in_effect_next = enable_next & (enable_in_effect | time_order_drained);" \
    "assign enable_in_effect_next = enable_next;" \
    "register 0024 read" || failures=$((failures + 1))

# Every engine ends its march after the first element, whose writes alone pass the compare.
run_fault march_ends_early bist_march rtl/evr_mbist_engine.v \
    "end else if (element == LAST_ELEMENT) begin" "end else if (element == 3'd0) begin" \
    "whole marches, where one March C- of 5120 is due" || failures=$((failures + 1))

# A mismatch is never recorded, so a stuck memory bit passes the test.
run_fault failure_ignored bist_march rtl/evr_mbist_engine.v \
    "fail <= 1'b1;" "fail <= 1'b0;" \
    "MBIST_STATUS 010 at the end, where 110 is expected" || failures=$((failures + 1))

# Bit 2 of each partition's joining time is held at 1, so a cassette that joins at a time with that bit
# clear drops its first hit at the joining time.
run_fault join_time_bit join_edge rtl/evr_partition.v \
    "join_time_q <= join_time;" "join_time_q <= join_time | 32'd4;" \
    "event mismatch" || failures=$((failures + 1))

# The AXI slave takes the core as live whatever its reset, so the address ports stay open in a core reset.
run_fault core_live_open reset_read rtl/evr_axi_slave.v \
    ".data_in(core_rst_n)," ".data_in(1'b1)," \
    "of a core reset, low from the third" || failures=$((failures + 1))

# Every BIST engine ends its march after the first element, seen at the ports alone by the length of the test.
run_fault march_ends_early_ports bist_ports rtl/evr_mbist_engine.v \
    "end else if (element == LAST_ELEMENT) begin" "end else if (element == 3'd0) begin" \
    "shorter than March C- over every memory" || failures=$((failures + 1))

echo "$failures faults passed unnoticed"
[ "$failures" -eq 0 ]
