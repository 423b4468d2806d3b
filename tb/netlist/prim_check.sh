#!/bin/sh
# Primitive model checks

set -u
build=$1
result=$2
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$build"
: > "$result"

# Build and run the bench with one primitive folder and optional defines
bench() {
    folder=$1 models=$2
    shift 2
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 -j 3 \
        --top-module tb_prim_check -DNO_INCLUDES "$@" -y "$models" -Mdir "$folder" \
        -f tb/netlist/prim_memories.f tb/netlist/prim_multipliers.sv \
        "$build/prim_memories_mapped.v" "$build/prim_multipliers_mapped.v" \
        "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" tb/netlist/tb_prim_check.sv > "$folder.log" 2>&1 &&
    timeout 300 "$folder/Vtb_prim_check" +verilator+error+limit+1000000 >> "$folder.log" 2>&1
}

# Build and run the collision bench of the RAM models in one simulator
ram_models() {
    folder=$1 models=$2 simulator=$3
    shift 3
    mkdir -p "$folder"
    if [ "$simulator" = icarus ]; then
        iverilog -g2012 "$@" -o "$folder/ram_models.vvp" -y "$models" \
            tb/netlist/tb_ram_models.sv tb/netlist/ram_ports.sv > "$folder/ram_models.log" 2>&1 &&
        timeout 60 vvp -n "$folder/ram_models.vvp" >> "$folder/ram_models.log" 2>&1
    else
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 -j 3 \
            --top-module tb_ram_models "$@" -y "$models" -Mdir "$folder/obj" \
            tb/netlist/tb_ram_models.sv tb/netlist/ram_ports.sv > "$folder/ram_models.log" 2>&1 &&
        timeout 60 "$folder/obj/Vtb_ram_models" >> "$folder/ram_models.log" 2>&1
    fi
    grep -o "ram_models: [0-9]* checks, [0-9]* failed" "$folder/ram_models.log"
}

# Map both benches with the flow's own synthesis script
for top in prim_memories prim_multipliers; do
    echo "prim_check: mapping $top"
    rm -f "$build/$top.json" "$build/${top}_mapped.v"
    if ! { TOP=$top OUT=$build RTL_LIST=tb/netlist/$top.f PARAMS="" \
             timeout 600 yosys -q -l "$build/$top.log" -c flow/synth.tcl > /dev/null 2>&1 &&
           yosys -q -p "read_json $build/$top.json; rename $top ${top}_mapped; \
             write_verilog -noattr $build/${top}_mapped.v" >> "$build/$top.log" 2>&1; }; then
        echo "netlist_prim_mapping fail yosys on $top, see $build/$top.log" >> "$result"
    fi
done

# Check that every shape of the design was mapped
memories=$build/prim_memories_mapped.v
shapes="$(grep -c "DATA_WIDTH_A(32'd36)" "$memories" 2>/dev/null) $(grep -c "DATA_WIDTH_A(32'd18)" "$memories" 2>/dev/null)"
shapes="$shapes $(grep -c "DATA_WIDTH_A(32'd4)" "$memories" 2>/dev/null) $(grep -c "PDPW16KD " "$memories" 2>/dev/null)"
shapes="$shapes $(grep -c "MULT18X18D " "$build/prim_multipliers_mapped.v" 2>/dev/null)"
shapes="$shapes $(grep -c "DATA_WIDTH_A(32'd9)" "$memories" 2>/dev/null) $(grep -c "\.CLKB(clk_byte)" "$memories" 2>/dev/null)"
if echo "$shapes" | grep -q "^3 2 3 2 4 4 4$"; then
    echo "netlist_prim_shapes pass DP16KD 36-bit x3, 18-bit x2, 4-bit x3, 9-bit x4 read on clk_byte, PDPW16KD x2, MULT18X18D x4" >> "$result"
else
    echo "netlist_prim_shapes fail mapped counts $shapes, expected 3 2 3 2 4 4 4" >> "$result"
fi

# Compare every model with its RTL
echo "prim_check: building the bench on tb/prims"
bench "$build/models" tb/prims
for model in dp16kd dp16kd_9bit pdpw16kd mult18x18d; do
    line=$(grep -o "prim_check: $model [0-9]* checks, [0-9]* failed" "$build/models.log")
    if echo "$line" | grep -q " [1-9][0-9]* checks, 0 failed"; then
        echo "netlist_$model pass $(echo "$line" | grep -o '[0-9]* checks' | grep -o '[0-9]*') comparisons with the RTL, none differ" >> "$result"
    else
        echo "netlist_$model fail ${line:-no result}, see $build/models.log" >> "$result"
    fi
done

# Collisions in both simulators, then wrong expectations that must fail
for simulator in icarus verilator; do
    echo "prim_check: RAM model collisions in $simulator"
    line=$(ram_models "$build/ram_models_$simulator" tb/prims $simulator)
    if echo "$line" | grep -q " [1-9][0-9]* checks, 0 failed"; then
        echo "netlist_ram_models_$simulator pass $(echo "$line" | grep -o '[0-9]* checks'), every collision spoiled and every other read clean" >> "$result"
    else
        echo "netlist_ram_models_$simulator fail ${line:-no result}, see $build/ram_models_$simulator/ram_models.log" >> "$result"
    fi
done
line=$(ram_models "$build/ram_models_negative" tb/prims icarus -DRAM_MODELS_NEGATIVE)
if echo "$line" | grep -q " [1-9][0-9]* failed"; then
    echo "netlist_ram_models_negative pass expecting the old word on a collision fails $(echo "$line" | grep -o '[0-9]* failed')" >> "$result"
else
    echo "netlist_ram_models_negative fail expecting the old word on a collision went through (${line:-no result})" >> "$result"
fi

# Read the words being written through the mapped chroma memories, which
# must then differ from the RTL's old word
echo "prim_check: building the bench with same-edge reads"
bench "$build/collide" tb/prims -DPRIM_COLLIDE
line=$(grep -o "prim_check: dp16kd [0-9]* checks, [0-9]* failed" "$build/collide.log")
if echo "$line" | grep -q " [1-9][0-9]* failed"; then
    echo "netlist_prim_collide_negative pass same-edge reads of the chroma memories caught, $(echo "$line" | grep -o '[0-9]* failed' | grep -o '[0-9]*') of $(echo "$line" | grep -o '[0-9]* checks' | grep -o '[0-9]*') comparisons differ" >> "$result"
else
    echo "netlist_prim_collide_negative fail same-edge reads of the chroma memories not caught (${line:-no result}), see $build/collide.log" >> "$result"
fi
line=$(grep -o "prim_check: dp16kd_9bit [0-9]* checks, [0-9]* failed" "$build/collide.log")
if echo "$line" | grep -q " [1-9][0-9]* failed"; then
    echo "netlist_prim_collide_9bit_negative pass same-edge reads of the line SRAM bank on the shared clock edges caught, $(echo "$line" | grep -o '[0-9]* failed' | grep -o '[0-9]*') of $(echo "$line" | grep -o '[0-9]* checks' | grep -o '[0-9]*') comparisons differ" >> "$result"
else
    echo "netlist_prim_collide_9bit_negative fail same-edge reads of the line SRAM bank not caught (${line:-no result}), see $build/collide.log" >> "$result"
fi

# Run the chroma unit in Icarus over two resets with one ks_chroma file
chroma() {
    iverilog -g2012 -o "$build/$1.vvp" tb/netlist/tb_chroma_collisions.sv rtl/ks_chroma_ram.sv \
        rtl/ks_chroma_sine.sv "$2" > "$build/$1.log" 2>&1 &&
    timeout 300 vvp -n "$build/$1.vvp" >> "$build/$1.log" 2>&1
}

# The chroma memories never read the word being written, and a copy with
# the video delay read on every cycle must be reported
echo "prim_check: chroma memory collisions"
chroma chroma_collisions rtl/ks_chroma.sv
line=$(grep -o "chroma_collisions: [0-9]* cycles, [0-9]* output samples, [0-9]* unknown" "$build/chroma_collisions.log")
reads=$(grep -c "read and written on one edge" "$build/chroma_collisions.log")
if [ "$reads" = 0 ] && echo "$line" | grep -q "[1-9][0-9]* output samples, 0 unknown"; then
    echo "netlist_chroma_collisions pass no same-edge read in $(echo "$line" | grep -o '[0-9]* cycles') over two resets, $(echo "$line" | grep -o '[0-9]* output samples') known" >> "$result"
else
    echo "netlist_chroma_collisions fail $reads same-edge reads, ${line:-no result}, see $build/chroma_collisions.log" >> "$result"
fi
sed 's/\.read_enable   (remod_valid)/.read_enable   (1'"'"'b1)/' rtl/ks_chroma.sv > "$build/ks_chroma_planted.sv"
if cmp -s rtl/ks_chroma.sv "$build/ks_chroma_planted.sv"; then
    echo "netlist_chroma_collisions_negative fail the video delay read enable was not found in rtl/ks_chroma.sv" >> "$result"
else
    chroma chroma_planted "$build/ks_chroma_planted.sv"
    reads=$(grep -c "read and written on one edge" "$build/chroma_planted.log")
    if [ "$reads" -gt 0 ]; then
        echo "netlist_chroma_collisions_negative pass a video delay read on every cycle is reported $reads times" >> "$result"
    else
        echo "netlist_chroma_collisions_negative fail a video delay read on every cycle went unseen, see $build/chroma_planted.log" >> "$result"
    fi
fi

# Plant one fault in a copy of a model and expect that model's check to fail
plant() {
    name=$1 model=$2 file=$3 expression=$4
    echo "prim_check: planted fault $name"
    rm -rf "$build/$name"
    mkdir -p "$build/$name"
    cp -r tb/prims "$build/$name/prims"
    sed "$expression" "tb/prims/$file" > "$build/$name/prims/$file"
    if cmp -s "tb/prims/$file" "$build/$name/prims/$file"; then
        echo "netlist_${name} fail the planted line was not found in tb/prims/$file" >> "$result"
        return
    fi
    bench "$build/$name/obj" "$build/$name/prims"
    line=$(grep -o "prim_check: $model [0-9]* checks, [0-9]* failed" "$build/$name/obj.log")
    if echo "$line" | grep -q " [1-9][0-9]* failed"; then
        echo "netlist_${name} pass caught, $(echo "$line" | grep -o '[0-9]* failed' | grep -o '[0-9]*') of $(echo "$line" | grep -o '[0-9]* checks' | grep -o '[0-9]*') comparisons differ" >> "$result"
    else
        echo "netlist_${name} fail not caught (${line:-no result}), see $build/$name/obj.log" >> "$result"
    fi
}

# Plant a model that returns the old word on a collision, and expect the
# collision bench to fail
plant_collision() {
    name=$1 file=$2 expression=$3
    echo "prim_check: planted fault $name"
    rm -rf "$build/$name"
    mkdir -p "$build/$name"
    cp -r tb/prims "$build/$name/prims"
    sed "$expression" "tb/prims/$file" > "$build/$name/prims/$file"
    if cmp -s "tb/prims/$file" "$build/$name/prims/$file"; then
        echo "netlist_${name} fail the planted line was not found in tb/prims/$file" >> "$result"
        return
    fi
    line=$(ram_models "$build/$name" "$build/$name/prims" icarus)
    if echo "$line" | grep -q " [1-9][0-9]* failed"; then
        echo "netlist_${name} pass caught, $(echo "$line" | grep -o '[0-9]* failed') of $(echo "$line" | grep -o '[0-9]* checks')" >> "$result"
    else
        echo "netlist_${name} fail not caught (${line:-no result}), see $build/$name/ram_models.log" >> "$result"
    fi
}

plant_collision dp16kd_collision DP16KD.v 's/collides = 1'"'"'b1;/collides = 1'"'"'b0;/'
plant_collision pdpw16kd_collision PDPW16KD.v 's/read_from == written_address) begin/1'"'"'b0) begin/'
plant dp16kd_clear dp16kd DP16KD.v 's/sync_reset_b = RESETMODE == "SYNC" && RSTB/sync_reset_b = 1'"'"'b0/'
plant dp16kd_init dp16kd DP16KD.v 's/INIT_ALL\[20 \* i +: 18\]/INIT_ALL[20 * i + 1 +: 18]/'
plant dp16kd_nibble dp16kd DP16KD.v 's/slot\[4 \* address\[2\] +: 4\]/slot[4 * !address[2] +: 4]/'
plant dp16kd_9bit_address dp16kd_9bit DP16KD.v 's/9: memory\[address\[13:3\]\] <= data\[8:0\];/9: memory[address[12:3]] <= data[8:0];/'
plant pdpw16kd_outreg pdpw16kd PDPW16KD.v 's/^        if (OCER)$/        if (1'"'"'b1)/'
plant mult18x18d_sign mult18x18d MULT18X18D.v 's/{SIGNEDB & b\[17\], b}/{1'"'"'b0, b}/'

cat "$result"
