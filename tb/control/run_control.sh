#!/bin/bash
# Control block test runner

set -u
build=${BUILD:-build}/control/ctl
result=${BUILD:-build}/results/control_block.result
mkdir -p "$build" "$(dirname "$result")"
: > "$result"

sources="rtl/ks_csi_pkg.sv rtl/ks_sync.sv rtl/ks_reset_bridge.sv rtl/ks_i2c_slave.sv rtl/ks_regfile.sv
         rtl/ks_cfg_sync.sv rtl/ks_stat_sync.sv rtl/ks_mem_test_sync.sv rtl/ks_control.sv"
bench="$PWD/tb/control/control_tb.cpp $PWD/tb/bfm/i2c_master.cpp"
flags="--cc --exe --build -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ks_control
       -CFLAGS -O2 -CFLAGS -std=c++17"

# lint the RTL
echo "control: lint"
if verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM --top-module ks_control $sources \
        > "$build/lint.log" 2>&1; then
    echo "control_lint pass verilator -Wall clean" >> "$result"
else
    echo "control_lint fail see $build/lint.log" >> "$result"
fi

# run the testbench on two seeds
echo "control: build"
if verilator $flags -Mdir "$build/obj" $sources $bench > "$build/build.log" 2>&1; then
    for seed in 1 2; do
        echo "control: seed $seed"
        timeout 300 "$build/obj/Vks_control" "$build/seed$seed.result" $seed | tee "$build/seed$seed.log" | grep -v "^PASS"
        if [ -s "$build/seed$seed.result" ]; then
            sed "s/^\(control_[a-z_]*\) /\1_seed$seed /" "$build/seed$seed.result" >> "$result"
        else
            echo "control_seed$seed fail no checks recorded, see $build/seed$seed.log" >> "$result"
        fi
    done
else
    echo "control_build fail verilator build, see $build/build.log" >> "$result"
fi

# Plant faults and require the testbench to catch each: a lost forwarding
# path in the counter RAM, a shadow that is not refreshed by a read of byte 0,
# a counter that wraps instead of saturating, a cfg_valid that survives a
# destination reset, an I2C filter too short for 60 ns spikes, four in the VC
# maps and drops, each of which must fail the check named with it, a
# timestamp shadow copied by every byte of the register, and a held status
# word that keeps its last value while its source is in reset.
plant() {
    local name=$1 file=$2 from=$3 to=$4 check=${5:-}
    local dir="$build/fault_$name"
    mkdir -p "$dir"
    cp $sources "$dir/"
    sed -i "s/$from/$to/" "$dir/$file"
    if cmp -s "rtl/$file" "$dir/$file"; then
        echo "control_fault_$name fail the fault did not apply" >> "$result"
        return
    fi
    if ! verilator $flags -Mdir "$dir/obj" "$dir"/*.sv $bench > "$dir/build.log" 2>&1; then
        echo "control_fault_$name fail does not build, see $dir/build.log" >> "$result"
        return
    fi
    echo "control: planted fault $name"
    timeout 300 "$dir/obj/Vks_control" "$dir/run.result" 1 > "$dir/run.log" 2>&1
    if [ -n "$check" ] && grep -q "^$check fail " "$dir/run.result"; then
        echo "control_fault_$name pass caught by $check" >> "$result"
    elif [ -z "$check" ] && grep -q " fail " "$dir/run.result"; then
        echo "control_fault_$name pass caught by $(grep -m1 ' fail ' "$dir/run.result" | cut -d' ' -f1)" >> "$result"
    elif [ -n "$check" ]; then
        echo "control_fault_$name fail not caught by $check" >> "$result"
    else
        echo "control_fault_$name fail not caught" >> "$result"
    fi
}

plant forward ks_regfile.sv "assign old_value = b_forward ? last_new : ram_q;" "assign old_value = ram_q;"
plant shadow ks_regfile.sv "(counter_byte == 2'd0 || !shadow_valid" "(1'b0 || !shadow_valid"
plant wrap ks_regfile.sv "(sum\[32\] ? 32'hFFFF_FFFF : sum\[31:0\])" "sum[31:0]"
plant valid ks_cfg_sync.sv "valid <= 1'b0;" "valid <= 1'b1;"
plant filter ks_i2c_slave.sv "parameter int FILTER_CYCLES = 3" "parameter int FILTER_CYCLES = 1"
plant vc_reset ks_regfile.sv "pending_vc_map_failover <= 8'hE4;" "pending_vc_map_failover <= 8'h00;" control_reset_values
plant vc_crossing ks_cfg_sync.sv "reg_vc_map, reg_vc_map_failover, reg_t_init" "reg_vc_map, reg_vc_map, reg_t_init" \
    control_settings_arrive
plant vc_drops_address ks_regfile.sv "6'(VC_DROPS) + {4'b0000, reg_address\[3:2\]}" \
    "6'(VC_DROPS) + {4'b0000, ~reg_address[3:2]}" control_counters_exact
plant irq_vc ks_regfile.sv "assign irq = |(irq_status \& irq_enable) || |(irq_vc_status \& irq_vc_enable);" \
    "assign irq = |(irq_status \& irq_enable);" control_irq_vc
plant timestamp_copy ks_regfile.sv "reg_read \&\& reg_address == 16'h0044)" "reg_read \&\& reg_address[15:2] == 14'h0011)"
plant held_in_reset ks_stat_sync.sv "if (!ref_ready)" "if (1'b0)"
# Four-state run in Icarus: no unknown control output after reset, and the
# same run must fail when the soft reset register loses its reset.
four_state() {
    local name=$1 dir=$2
    if iverilog -g2012 -o "$dir/control_x.vvp" "$dir"/ks_*.sv tb/control/control_x_tb.sv \
            > "$dir/iverilog.log" 2>&1 &&
            timeout 300 vvp -n "$dir/control_x.vvp" > "$dir/control_x.log" 2>&1; then
        grep -q "control_x: PASS" "$dir/control_x.log" && echo pass && return
    fi
    echo fail
}

echo "control: four-state run"
mkdir -p "$build/x" "$build/x_fault" "$build/x_fault_vc"
cp $sources "$build/x/"
cp $sources "$build/x_fault/"
cp $sources "$build/x_fault_vc/"
sed -i "s/            soft_reset <= '0;//" "$build/x_fault/ks_regfile.sv"
sed -i "s/            cfg_vc_map <= 8'hE4;//" "$build/x_fault_vc/ks_regfile.sv"
if [ "$(four_state clean "$build/x")" = pass ]; then
    echo "control_four_state pass no unknown control output after reset (Icarus)" >> "$result"
else
    echo "control_four_state fail see $build/x/control_x.log" >> "$result"
fi
if cmp -s rtl/ks_regfile.sv "$build/x_fault/ks_regfile.sv"; then
    echo "control_four_state_fault fail the fault did not apply" >> "$result"
elif [ "$(four_state fault "$build/x_fault")" = fail ]; then
    echo "control_four_state_fault pass an unreset soft reset register is caught" >> "$result"
else
    echo "control_four_state_fault fail an unreset soft reset register passed" >> "$result"
fi
if cmp -s rtl/ks_regfile.sv "$build/x_fault_vc/ks_regfile.sv"; then
    echo "control_four_state_fault_vc_map fail the fault did not apply" >> "$result"
elif [ "$(four_state fault "$build/x_fault_vc")" = fail ]; then
    echo "control_four_state_fault_vc_map pass an unreset VC_MAP register is caught" >> "$result"
else
    echo "control_four_state_fault_vc_map fail an unreset VC_MAP register passed" >> "$result"
fi
cat "$result"
