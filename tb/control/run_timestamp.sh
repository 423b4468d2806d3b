#!/bin/bash
# Timestamp crossing test runner

set -u
build=${BUILD:-build}/control/timestamp
result=${BUILD:-build}/results/control_timestamp.result
mkdir -p "$build" "$(dirname "$result")"
: > "$result"

sources="rtl/ks_csi_pkg.sv rtl/ks_sync.sv rtl/ks_reset_bridge.sv rtl/ks_i2c_slave.sv rtl/ks_regfile.sv
         rtl/ks_cfg_sync.sv rtl/ks_stat_sync.sv rtl/ks_mem_test_sync.sv rtl/ks_control.sv"
bench="$PWD/tb/control/timestamp_tb.cpp $PWD/tb/bfm/i2c_master.cpp"
flags="--cc --exe --build -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ks_control
       -CFLAGS -O2 -CFLAGS -std=c++17"

# Build one copy of the RTL and run it on one seed; prints the result lines.
run() {
    local dir=$1 seed=$2
    if [ ! -x "$dir/obj/Vks_control" ] && ! verilator $flags -Mdir "$dir/obj" "$dir"/*.sv $bench \
            > "$dir/build.log" 2>&1; then
        echo "control_timestamp_build fail verilator build, see $dir/build.log"
        return
    fi
    rm -f "$dir/seed$seed.result"
    timeout 300 "$dir/obj/Vks_control" "$dir/seed$seed.result" "$seed" > "$dir/seed$seed.log" 2>&1
    local status=$?
    if [ -s "$dir/seed$seed.result" ]; then
        cat "$dir/seed$seed.result"
    else
        echo "control_timestamp_run fail no checks recorded, see $dir/seed$seed.log"
    fi
    if [ $status -ne 0 ] && ! grep -q " fail " "$dir/seed$seed.result" 2>/dev/null; then
        echo "control_timestamp_run fail exited with status $status, see $dir/seed$seed.log"
    fi
}

# run the bench on two seeds, which give the clocks different offsets
echo "control: timestamp crossing"
rm -rf "$build/clean"
mkdir -p "$build/clean"
cp $sources "$build/clean/"
for seed in 1 2; do
    echo "control: timestamp seed $seed"
    run "$build/clean" $seed | sed "s/^\(control_timestamp_[a-z0-9_]*\) /\1_seed$seed /" | tee -a "$result" | grep -v " pass "
done

# Each planted fault must fail every check named with it: a shadow copied one
# ref cycle after the read strobe of 0x0044, a shadow copied again by a read
# of 0x0045, and a held word that keeps its last value while dec is in reset.
plant() {
    local name=$1 checks=$2 file=$3 from=$4 to=$5
    local dir="$build/fault_$name"
    rm -rf "$dir"
    mkdir -p "$dir"
    cp $sources "$dir/"
    sed -i "s/$from/$to/" "$dir/$file"
    if cmp -s "rtl/$file" "$dir/$file"; then
        echo "control_timestamp_fault_$name fail the fault did not apply" >> "$result"
        return
    fi
    echo "control: timestamp planted fault $name"
    run "$dir" 1 > "$dir/run.result"
    local missed=""
    for check in ${checks//,/ }; do
        grep -q "^$check fail" "$dir/run.result" || missed="$missed $check"
    done
    if [ -z "$missed" ]; then
        echo "control_timestamp_fault_$name pass caught by ${checks//,/, }" >> "$result"
    else
        echo "control_timestamp_fault_$name fail not caught by$missed" >> "$result"
    fi
}

plant late_copy control_timestamp_carry_7_0,control_timestamp_carry_15_8,control_timestamp_carry_23_16,control_timestamp_carry_wrap \
    ks_regfile.sv "reg_read \&\& reg_address == 16'h0044)" "staged_valid \&\& reg_address == 16'h0044)"
plant copy_again control_timestamp_shadow_carry,control_timestamp_reset_shadow ks_regfile.sv \
    "reg_read \&\& reg_address == 16'h0044)" "reg_read \&\& reg_address[15:1] == 15'h0022)"
plant held_in_reset control_timestamp_reset_zero,control_timestamp_reset_restart ks_stat_sync.sv "if (!ref_ready)" "if (1'b0)"

cat "$result"
