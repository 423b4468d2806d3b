#!/bin/bash
# ADC input check runner

set -u
build=${BUILD:-build}/control/adc_check
result=${BUILD:-build}/results/control_adc_check.result
mkdir -p "$build" "$(dirname "$result")"
: > "$result"

sources="rtl/ks_csi_pkg.sv rtl/ks_sync.sv rtl/ks_reset_bridge.sv rtl/ks_i2c_slave.sv rtl/ks_regfile.sv
         rtl/ks_cfg_sync.sv rtl/ks_stat_sync.sv rtl/ks_mem_test_sync.sv rtl/ks_control.sv rtl/ks_adc_check.sv"
bench="$PWD/tb/control/adc_check_tb.cpp $PWD/tb/bfm/i2c_master.cpp"
flags="--cc --exe --build -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module adc_check_top
       -CFLAGS -O2 -CFLAGS -std=c++17"
reads=60

# lint the check
echo "adc_check: lint"
if verilator --lint-only -Wall rtl/ks_adc_check.sv --top-module ks_adc_check > "$build/lint.log" 2>&1; then
    echo "control_adc_check_lint pass verilator -Wall clean" >> "$result"
else
    echo "control_adc_check_lint fail see $build/lint.log" >> "$result"
fi

# run the bench on two seeds
echo "adc_check: build"
if verilator $flags -Mdir "$build/obj" $sources tb/control/adc_check_top.sv $bench > "$build/build.log" 2>&1; then
    for seed in 1 2; do
        echo "adc_check: seed $seed"
        # a seed runs in about 15 s; one that has not ended in 120 s fails
        timeout 120 "$build/obj/Vadc_check_top" "$build/seed$seed.result" $seed $reads > "$build/seed$seed.log" 2>&1
        if [ $? -eq 124 ]; then
            echo "control_adc_check_seed${seed}_time fail the bench had not ended after 120 s" >> "$result"
        fi
        grep "^adc_check" "$build/seed$seed.log"
        if [ -s "$build/seed$seed.result" ]; then
            sed "s/^\(adc_check_[a-z_]*\) /control_\1_seed$seed /" "$build/seed$seed.result" >> "$result"
        else
            echo "control_adc_check_seed$seed fail no checks recorded, see $build/seed$seed.log" >> "$result"
        fi
    done
else
    echo "control_adc_check_build fail verilator build, see $build/build.log" >> "$result"
fi

# Plant faults that each lose codes, and require the bench to catch each:
# a new set that leaves out the code of the copy cycle, a set that is never
# emptied, a split mask that keeps only the code of the copy cycle, a read
# that drops a round loaded in its own cycle, and a set that takes the code of
# the last reset cycle.
plant() {
    local name=$1 file=$2 from=$3 to=$4
    local dir="$build/fault_$name"
    mkdir -p "$dir"
    cp $sources tb/control/adc_check_top.sv "$dir/"
    sed -i "s/$from/$to/" "$dir/$file"
    if cmp -s "rtl/$file" "$dir/$file"; then
        echo "control_adc_check_fault_$name fail the fault did not apply" >> "$result"
        return
    fi
    if ! verilator $flags -Mdir "$dir/obj" "$dir"/*.sv $bench > "$dir/build.log" 2>&1; then
        echo "control_adc_check_fault_$name fail does not build, see $dir/build.log" >> "$result"
        return
    fi
    echo "adc_check: planted fault $name"
    timeout 120 "$dir/obj/Vadc_check_top" "$dir/run.result" 1 $reads > "$dir/run.log" 2>&1
    if [ $? -eq 124 ]; then
        echo "control_adc_check_fault_$name fail the planted run had not ended after 120 s" >> "$result"
    elif grep -q "^adc_check_every_code_once fail " "$dir/run.result"; then
        echo "control_adc_check_fault_$name pass caught: $(grep -m1 ' fail ' "$dir/run.result" | cut -d' ' -f3-)" >> "$result"
    else
        echo "control_adc_check_fault_$name fail not caught" >> "$result"
    fi
}

plant take_drops_code ks_adc_check.sv "seen_high <= code;" "seen_high <= '0;"
plant never_emptied ks_adc_check.sv "end else if (take) begin" "end else if (1'b0) begin"
plant split_kept ks_adc_check.sv "seen_split <= seen_split | split;" "seen_split <= seen_split;"
plant read_drops_round ks_regfile.sv "adc_set\[c\] <= adc_load ? adc_word\[49\*c +: 49\] : ADC_EMPTY;" "adc_set[c] <= ADC_EMPTY;"
plant reset_code ks_adc_check.sv "if (rst_dec || !code_valid) begin" "if (rst_dec) begin"
cat "$result"
