# Synthesis

yosys -import

set top $::env(TOP)
set out $::env(OUT)
set cells [exec yosys-config --datdir]/ecp5

# Read the primitives as black boxes, then the design
read_verilog -lib $cells/cells_sim.v
read_slang -v $cells/cells_bb.v -f $::env(RTL_LIST) --top $top {*}$::env(PARAMS)
hierarchy -check -top $top

# A flip-flop's set or reset input (LSR) is shared by the eight flip-flops of
# a logic tile, so every signal that yosys takes as a synchronous reset claims
# whole tiles. A synchronous reset used by fewer than 8 flip-flops is folded
# into the LUT in front of the flip-flop instead; the first flip-flop pass of
# synth_ecp5 then finds nothing more to unmap. Flip-flops of the pad files stay
# as they are, because an I/O register shares its reset with the pad's other
# registers, and so do the stages of every synchronizer (the flip-flops that
# drive a ks_sync instance's stage array, named by their wire because the
# stages carry the source line of their instance), whose first stage must
# take the other clock's bit with no logic in front of it, and the
# destination registers of the held words (ref_status, snapshot), which must
# take the other clock's word straight from its flip-flops.
synth_ecp5 -top $top -run :map_ffs
opt_clean
dfflegalize -minsrst 8 -cell {$_DFF_?_} 01 -cell {$_DFF_?P?_} r -cell {$_SDFF_?P?_} r \
    -cell {$_DFFE_??_} 01 -cell {$_DFFE_?P??_} r -cell {$_SDFFE_?P??_} r -cell {$_DLATCH_?_} x \
    * a:src=*ks_csi_phy.sv* %d a:src=*ks_io_sdram.sv* %d a:src=*ks_io_adc.sv* %d \
    {w:*.stage[*} {%ci1:+[Q]} %d {w:*.ref_status*} {%ci1:+[Q]} %d {w:*.snapshot*} {%ci1:+[Q]} %d
# LUTs of up to five inputs: a wider function takes a LUT6 or LUT7 macro of
# two or four slices, and with 563 such macros the static placer's strict
# legaliser did not finish on any seed. A LUT5 sits in one slice.
synth_ecp5 -top $top -run map_ffs:map_luts
techmap -map +/lattice/latches_map.v
abc9 -W 300 -maxlut 5
clean
synth_ecp5 -top $top -run map_cells: -json $out/$top.json
tee -q -o $out/$top.stat stat
