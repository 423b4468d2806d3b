#!/bin/bash
# Register file directed tests

set -u
build=${BUILD:-build}/control/registers
result=${BUILD:-build}/results/control_registers.result
mkdir -p "$build" "$(dirname "$result")"
: > "$result"

sources="rtl/ks_csi_pkg.sv rtl/ks_sync.sv rtl/ks_reset_bridge.sv rtl/ks_i2c_slave.sv rtl/ks_regfile.sv
         rtl/ks_cfg_sync.sv rtl/ks_stat_sync.sv rtl/ks_mem_test_sync.sv rtl/ks_control.sv"
bench="$PWD/tb/control/registers_tb.cpp $PWD/tb/bfm/i2c_master.cpp"

# The top level only ever sees strap 0, so this build answers at 0x3F.
strap=3
flags="--cc --exe --build -O2 -Wno-fatal -Wno-lint -Wno-style --top-module ks_control -GADDRESS_STRAP=$strap
       -CFLAGS -O2 -CFLAGS -std=c++17"

# Build one copy of the RTL and run it; prints the result lines.
run() {
    local dir=$1 jobs=${2:-4}
    if ! verilator $flags -j $jobs -Mdir "$dir/obj" $(for file in $sources; do echo "$dir/$(basename "$file")"; done) $bench \
            > "$dir/build.log" 2>&1; then
        echo "control_registers_build fail verilator build, see $dir/build.log"
        return
    fi
    rm -f "$dir/run.result"
    timeout 300 "$dir/obj/Vks_control" "$dir/run.result" $strap 1 > "$dir/run.log" 2>&1
    local status=$?
    if [ -s "$dir/run.result" ]; then
        cat "$dir/run.result"
    else
        echo "control_registers_run fail no checks recorded, see $dir/run.log"
    fi
    if [ $status -ne 0 ] && ! grep -q " fail " "$dir/run.result" 2>/dev/null; then
        echo "control_registers_run fail exited with status $status, see $dir/run.log"
    fi
}

echo "control: register file directed tests"
mkdir -p "$build/clean"
cp $sources "$build/clean/"
run "$build/clean" | tee -a "$result" | grep -v " pass "

# Each planted fault must fail the check named with it. The planted copies
# build and run side by side, two build jobs each.
plants=()
plant() {
    local name=$1 check=$2 file=$3 from=$4 to=$5
    local dir="$build/fault_$name"
    mkdir -p "$dir"
    cp $sources "$dir/"
    sed -i "s/$from/$to/" "$dir/$file"
    plants+=("$name")
    if cmp -s "rtl/$file" "$dir/$file"; then
        echo "control_registers_fault_$name fail the fault did not apply" > "$dir/verdict"
        return
    fi
    (
        echo "control: planted fault $name"
        if run "$dir" 2 | grep -q "^$check fail"; then
            echo "control_registers_fault_$name pass caught by $check"
        else
            echo "control_registers_fault_$name fail not caught by $check"
        fi > "$dir/verdict"
    ) &
}

plant strap control_registers_strap ks_regfile.sv "read_value = {6'b0, ADDRESS_STRAP};" "read_value = 8'd0;"
plant irq_once control_registers_port_errors ks_regfile.sv "irq_set\\[6\\] = |error_set\\[2:0\\];" \
    "irq_set[6] = |(error_set[2:0] \& ~port_errors[2:0]);"
plant clear_lost control_registers_clear_against_sweep ks_regfile.sv "if (clear_now\\[visit_index\\]) begin" \
    "if (1'b0) begin"
plant irq_vc_enable_reset control_registers_vc_drops_reset ks_regfile.sv "irq_vc_enable <= '0;" "irq_vc_enable <= '1;"
plant vc_drops_swapped control_registers_vc_drops_count ks_regfile.sv \
    "pointer\\[VC_DROPS + c\\] = event_vc_drop" "pointer[VC_DROPS + 3 - c] = event_vc_drop"
plant clear_byte_zero control_registers_vc_drops_clear ks_regfile.sv \
    "clear_pending\\[counter_index\\] <= 1'b1;" "clear_pending[counter_index] <= counter_byte == 2'd0;"
plant wrap control_registers_vc_drops_saturate ks_regfile.sv \
    "(sum\\[32\\] ? 32'hFFFF_FFFF : sum\\[31:0\\])" "sum[31:0]"
plant shadow control_registers_vc_drops_coherent ks_regfile.sv "(counter_byte == 2'd0 || !shadow_valid" \
    "(1'b0 || !shadow_valid"
plant irq_vc_channel0 control_registers_irq_vc_bits ks_regfile.sv \
    "irq_vc_set\\[c\\] = delta != 0 \&\& b_index == 6'(VC_DROPS + c);" \
    "irq_vc_set[c] = delta != 0 \&\& b_index == 6'(VC_DROPS);"
plant irq_vc_unmasked control_registers_irq_pairs ks_regfile.sv \
    "|(irq_vc_status \& irq_vc_enable);" "|irq_vc_status;"
plant vc_clear_wins control_registers_irq_vc_clear_meets_set ks_regfile.sv \
    "irq_vc_status <= (irq_vc_status \& ~irq_vc_clear) | irq_vc_set;" \
    "irq_vc_status <= (irq_vc_status | irq_vc_set) \& ~irq_vc_clear;"
wait

for name in "${plants[@]}"; do
    cat "$build/fault_$name/verdict" 2>/dev/null \
        || echo "control_registers_fault_$name fail no verdict, see $build/fault_$name"
done >> "$result"

cat "$result"
