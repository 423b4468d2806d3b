# Output path: frame timer, de-interlacer, test pattern, line SRAM

OUTPUT := $(BUILD)/output
OUTPUT_RESULTS := $(BUILD)/results

OUTPUT_RTL := rtl/ks_frame_timer.sv rtl/ks_deinterlacer.sv rtl/ks_test_pattern.sv rtl/ks_line_sram.sv \
	rtl/ks_cdc_fifo.sv rtl/ks_reset_bridge.sv rtl/ks_sync.sv
OUTPUT_LINT := verilator --lint-only -Wall -Wno-PINCONNECTEMPTY
OUTPUT_SCENARIOS := live drift pattern unplug parity store store_busy reset reset_edge byte_reset busy late stall stall_long

.PHONY: output-lint output-smoke output-ooc output-icarus output-icarus-negative output-snapshot-hold output-slot-flags output-full
TEST_TARGETS += output-lint output-smoke output-ooc output-icarus output-icarus-negative output-snapshot-hold output-slot-flags
RELEASE_TARGETS += output-full

# Lint every unit, compile in Icarus, and prove the lint fails on a planted
# unused signal. ks_channel is built with the decoder, whose own warnings
# belong to its lint.
output-lint:
	@mkdir -p $(OUTPUT) $(OUTPUT_RESULTS)
	@echo "output: lint"
	@rm -f $(OUTPUT_RESULTS)/output_lint.result
	@for top in ks_frame_timer ks_deinterlacer ks_test_pattern ks_line_sram; do \
	  if $(OUTPUT_LINT) $(OUTPUT_RTL) --top-module $$top > $(OUTPUT)/lint_$$top.log 2>&1; \
	  then echo "output-lint-$$top pass verilator -Wall clean"; \
	  else echo "output-lint-$$top fail $$(grep -m1 '%' $(OUTPUT)/lint_$$top.log)"; fi >> $(OUTPUT_RESULTS)/output_lint.result; \
	done
	@if [ ! -f rtl/ks_decoder.sv ]; then echo "output-lint-ks_channel fail rtl/ks_decoder.sv is missing"; \
	elif $(OUTPUT_LINT) -Wno-fatal -y rtl $(wildcard rtl/*_pkg.sv) rtl/ks_channel.sv --top-module ks_channel > $(OUTPUT)/lint_ks_channel.log 2>&1 \
	  && ! grep -q '^%.*ks_channel.sv' $(OUTPUT)/lint_ks_channel.log; \
	then echo "output-lint-ks_channel pass builds with the decoder, no warning in ks_channel"; \
	else echo "output-lint-ks_channel fail $$(grep -m1 '%' $(OUTPUT)/lint_ks_channel.log)"; fi >> $(OUTPUT_RESULTS)/output_lint.result
	@if iverilog -g2012 -o $(OUTPUT)/icarus.vvp -s ks_frame_timer -s ks_deinterlacer -s ks_line_sram $(OUTPUT_RTL) > $(OUTPUT)/icarus.log 2>&1; \
	then echo "output-icarus pass compiles in iverilog -g2012"; \
	else echo "output-icarus fail $$(grep -m1 -i error $(OUTPUT)/icarus.log)"; fi >> $(OUTPUT_RESULTS)/output_lint.result
	@sed '/^endmodule/i logic spare;' rtl/ks_test_pattern.sv > $(OUTPUT)/planted_pattern.sv
	@if $(OUTPUT_LINT) $(OUTPUT)/planted_pattern.sv --top-module ks_test_pattern > $(OUTPUT)/lint_planted.log 2>&1; \
	then echo "output-lint-negative fail a planted unused signal passed"; \
	else echo "output-lint-negative pass a planted unused signal is reported"; fi >> $(OUTPUT_RESULTS)/output_lint.result
	@cat $(OUTPUT_RESULTS)/output_lint.result

# Timer, de-interlacer and line SRAM in Verilator with short fields, one run
# per scenario, each compared entry by entry with the model in
# tb/output/check_output.py. The checker then plants one fault per check in
# the logs and must catch each.
output-smoke:
	@mkdir -p $(OUTPUT) $(OUTPUT_RESULTS)
	@rm -f $(OUTPUT_RESULTS)/output_smoke.result $(OUTPUT)/*.result
	@echo "output: building the smoke test"
	@if verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -MAKEFLAGS OPT_FAST=-O2 -j 4 \
	    --top-module tb_output -Mdir $(OUTPUT)/smoke -o tb_output \
	    tb/output/tb_output.sv $(OUTPUT_RTL) > $(OUTPUT)/smoke_build.log 2>&1; then \
	  for scenario in $(OUTPUT_SCENARIOS); do \
	    ( echo "output: running $$scenario"; \
	      timeout 300 $(OUTPUT)/smoke/tb_output +scenario=$$scenario +log=$(OUTPUT)/$$scenario.log \
	        > $(OUTPUT)/$$scenario.out 2>&1 \
	        || echo "output-$$scenario-run fail exited with status $$?" > $(OUTPUT)/$$scenario.result; \
	      python3 tb/output/check_output.py $(OUTPUT)/$$scenario.log --scenario $$scenario \
	        --result $(OUTPUT)/$$scenario.check > /dev/null 2>&1 \
	        || echo "output-$$scenario-check fail checker crashed" >> $(OUTPUT)/$$scenario.result; \
	      cat $(OUTPUT)/$$scenario.check >> $(OUTPUT)/$$scenario.result 2>/dev/null; \
	      echo "output: $$scenario done" ) & \
	  done; wait; \
	  for scenario in $(OUTPUT_SCENARIOS); do cat $(OUTPUT)/$$scenario.result; done >> $(OUTPUT_RESULTS)/output_smoke.result; \
	  echo "output: planting faults in the logs"; \
	  python3 tb/output/check_output.py $(OUTPUT)/live.log --scenario live --result $(OUTPUT)/negative.result \
	    --self-test $(OUTPUT)/reset.log --parity-log $(OUTPUT)/parity.log > /dev/null 2>&1 \
	    || echo "output-negative fail checker crashed" >> $(OUTPUT_RESULTS)/output_smoke.result; \
	  cat $(OUTPUT)/negative.result >> $(OUTPUT_RESULTS)/output_smoke.result 2>/dev/null; \
	else echo "output-smoke fail does not build, see $(OUTPUT)/smoke_build.log" > $(OUTPUT_RESULTS)/output_smoke.result; fi
	@test -s $(OUTPUT_RESULTS)/output_smoke.result || echo "output-smoke fail no checks recorded" >> $(OUTPUT_RESULTS)/output_smoke.result
	@cat $(OUTPUT_RESULTS)/output_smoke.result

# The line SRAM alone with six frames: each start entry must carry the five
# words of its own snapshot. A second run loads the next snapshot ahead of
# one start entry, and the RTL's hold check must stop it.
output-snapshot-hold:
	@mkdir -p $(OUTPUT)/hold $(OUTPUT_RESULTS)
	@rm -f $(OUTPUT_RESULTS)/output_snapshot_hold.result
	@echo "output: building the snapshot hold bench"
	@if verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -O2 --top-module tb_snapshot_hold \
	    -Mdir $(OUTPUT)/hold/obj -o tb_snapshot_hold tb/output/tb_snapshot_hold.sv rtl/ks_line_sram.sv \
	    rtl/ks_cdc_fifo.sv rtl/ks_reset_bridge.sv rtl/ks_sync.sv > $(OUTPUT)/hold/build.log 2>&1; then \
	  echo "output: snapshot hold, clean run" >&2; \
	  timeout 300 $(OUTPUT)/hold/obj/tb_snapshot_hold > $(OUTPUT)/hold/clean.log 2>&1; status=$$?; \
	  grep -E "^output-snapshot-words(-negative)? (pass|fail) " $(OUTPUT)/hold/clean.log \
	    || echo "output-snapshot-words fail no result, see $(OUTPUT)/hold/clean.log"; \
	  if [ $$status -eq 0 ] && ! grep -q "%Error" $(OUTPUT)/hold/clean.log; \
	  then echo "output-snapshot-hold pass no hold error in six frames with every start entry on time"; \
	  else echo "output-snapshot-hold fail the clean run stopped with status $$status, see $(OUTPUT)/hold/clean.log"; fi; \
	  echo "output: snapshot hold, start entry of frame 3 planted late" >&2; \
	  timeout 300 $(OUTPUT)/hold/obj/tb_snapshot_hold +plant=3 > $(OUTPUT)/hold/planted.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "snapshot of frame 3 reloaded before its start entry was written" $(OUTPUT)/hold/planted.log; \
	  then echo "output-snapshot-hold-negative pass a start entry planted after the next snapshot load stops the run: $$(grep -m1 -o 'snapshot of frame 3 reloaded.*' $(OUTPUT)/hold/planted.log)"; \
	  else echo "output-snapshot-hold-negative fail the planted late start entry went unseen (status $$status), see $(OUTPUT)/hold/planted.log"; fi; \
	else echo "output-snapshot-hold fail does not build, see $(OUTPUT)/hold/build.log"; fi > $(OUTPUT_RESULTS)/output_snapshot_hold.result
	@cat $(OUTPUT_RESULTS)/output_snapshot_hold.result

# The frame timer alone on camera and flywheel steps: its check of the values
# derived ahead of a step must stay quiet, and two ticks in consecutive cycles
# must stop the run.
output-slot-flags:
	@mkdir -p $(OUTPUT)/slot_flags $(OUTPUT_RESULTS)
	@rm -f $(OUTPUT_RESULTS)/output_slot_flags.result
	@echo "output: building the slot step bench"
	@if verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -O2 --top-module tb_slot_flags \
	    -Mdir $(OUTPUT)/slot_flags/obj -o tb_slot_flags tb/output/tb_slot_flags.sv rtl/ks_frame_timer.sv \
	    > $(OUTPUT)/slot_flags/build.log 2>&1; then \
	  echo "output: slot steps, clean run" >&2; \
	  timeout 120 $(OUTPUT)/slot_flags/obj/tb_slot_flags > $(OUTPUT)/slot_flags/clean.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "tb_slot_flags: 40 lines, no step check stopped the run" $(OUTPUT)/slot_flags/clean.log; \
	  then echo "output-slot-flags pass 40 lines of camera and flywheel steps, every step on current values"; \
	  else echo "output-slot-flags fail the clean run stopped with status $$status, see $(OUTPUT)/slot_flags/clean.log"; fi; \
	  echo "output: slot steps, two ticks one cycle apart" >&2; \
	  timeout 120 $(OUTPUT)/slot_flags/obj/tb_slot_flags +plant > $(OUTPUT)/slot_flags/planted.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "ks_frame_timer: slot step .*stale" $(OUTPUT)/slot_flags/planted.log; \
	  then echo "output-slot-flags-negative pass two ticks one cycle apart stop the run: $$(grep -m1 -o 'slot step .*stale[a-z ]*' $(OUTPUT)/slot_flags/planted.log)"; \
	  else echo "output-slot-flags-negative fail two ticks one cycle apart went unseen (status $$status), see $(OUTPUT)/slot_flags/planted.log"; fi; \
	else echo "output-slot-flags fail does not build, see $(OUTPUT)/slot_flags/build.log"; fi > $(OUTPUT_RESULTS)/output_slot_flags.result
	@cat $(OUTPUT_RESULTS)/output_slot_flags.result

# One channel's output path out of context, a third above the clock rates:
# 108 MHz for dec and 99 MHz for byte. A target above the result must fail.
output-ooc:
	@mkdir -p $(OUTPUT)/ooc $(OUTPUT_RESULTS)
	@rm -f $(OUTPUT_RESULTS)/output_ooc.result $(OUTPUT)/ooc/ooc.json $(OUTPUT)/ooc/pnr.log
	@echo "output: out-of-context synthesis"
	@yosys -q -l $(OUTPUT)/ooc/synth.log -p "read_slang tb/output/output_ooc_top.sv $(OUTPUT_RTL); \
	  synth_ecp5 -top output_ooc_top -json $(OUTPUT)/ooc/ooc.json" > /dev/null 2>&1 || true
	@echo "output: out-of-context place and route"
	@nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(OUTPUT)/ooc/ooc.json --out-of-context \
	  --pre-pack tb/output/output_ooc_clocks.py --seed 1 -l $(OUTPUT)/ooc/pnr.log > /dev/null 2>&1 || true
	@python3 tb/csi2/fmax_result.py $(OUTPUT)/ooc/pnr.log clk_dec 108 output-ooc-dec >> $(OUTPUT_RESULTS)/output_ooc.result
	@python3 tb/csi2/fmax_result.py $(OUTPUT)/ooc/pnr.log clk_byte 99 output-ooc-byte >> $(OUTPUT_RESULTS)/output_ooc.result
	@if python3 tb/csi2/fmax_result.py $(OUTPUT)/ooc/pnr.log clk_dec 400 probe | grep -q "probe fail"; \
	then echo "output-ooc-negative pass a 400 MHz dec target is reported as failing"; \
	else echo "output-ooc-negative fail a 400 MHz dec target passed"; fi >> $(OUTPUT_RESULTS)/output_ooc.result
	@cat $(OUTPUT_RESULTS)/output_ooc.result

# Three frames of the live scenario in Icarus, four-state: no control output
# may be unknown after reset, and the entries still match the model.
output-icarus:
	@mkdir -p $(OUTPUT) $(OUTPUT_RESULTS)
	@rm -f $(OUTPUT_RESULTS)/output_icarus.result $(OUTPUT)/icarus_live.check
	@echo "output: four-state run in Icarus"
	@if iverilog -g2012 -o $(OUTPUT)/tb_icarus.vvp -s tb_output tb/output/tb_output.sv $(OUTPUT_RTL) \
	    > $(OUTPUT)/tb_icarus_build.log 2>&1; then \
	  timeout 900 vvp $(OUTPUT)/tb_icarus.vvp +scenario=live +frames=3 +log=$(OUTPUT)/icarus_live.log \
	    > $(OUTPUT)/icarus_live.out 2>&1; \
	  python3 tb/output/check_output.py $(OUTPUT)/icarus_live.log --scenario icarus-live \
	    --result $(OUTPUT)/icarus_live.check > /dev/null 2>&1; \
	  grep -E -e "-(unknown|entries|frames) " $(OUTPUT)/icarus_live.check > $(OUTPUT_RESULTS)/output_icarus.result \
	    || echo "output-icarus-live fail no checks recorded, see $(OUTPUT)/icarus_live.out" > $(OUTPUT_RESULTS)/output_icarus.result; \
	else echo "output-icarus-live fail does not build, see $(OUTPUT)/tb_icarus_build.log" > $(OUTPUT_RESULTS)/output_icarus.result; fi
	@cat $(OUTPUT_RESULTS)/output_icarus.result

# The same run with a reset left out of the line SRAM must show unknowns
output-icarus-negative:
	@mkdir -p $(OUTPUT) $(OUTPUT_RESULTS)
	@rm -f $(OUTPUT_RESULTS)/output_icarus_negative.result
	@echo "output: four-state run with a reset left out"
	@sed "/if (rst_byte) begin/,/end/{/released <= 1'b0;/d}" rtl/ks_line_sram.sv > $(OUTPUT)/planted_line_sram.sv
	@if iverilog -g2012 -o $(OUTPUT)/tb_planted.vvp -s tb_output tb/output/tb_output.sv \
	    $(filter-out rtl/ks_line_sram.sv,$(OUTPUT_RTL)) $(OUTPUT)/planted_line_sram.sv > /dev/null 2>&1 \
	  && timeout 900 vvp $(OUTPUT)/tb_planted.vvp +scenario=live +frames=1 +log=$(OUTPUT)/icarus_planted.log \
	    > $(OUTPUT)/icarus_planted.out 2>&1 \
	  && grep -q "unknown [1-9]" $(OUTPUT)/icarus_planted.out; \
	then echo "output-icarus-negative pass a line SRAM flip-flop without reset shows as unknown"; \
	else echo "output-icarus-negative fail a missing reset went unseen"; fi > $(OUTPUT_RESULTS)/output_icarus_negative.result
	@cat $(OUTPUT_RESULTS)/output_icarus_negative.result

# Full-size fields, four frames of the live scenario and four of drift: every
# entry against the model, and the latency of every line within two fields
output-full:
	@mkdir -p $(OUTPUT) $(OUTPUT_RESULTS)
	@rm -f $(OUTPUT_RESULTS)/output_full.result
	@echo "output: building the full-size testbench"
	@if verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -GACTIVE_LINES=360 -MAKEFLAGS OPT_FAST=-O2 -j 4 \
	    --top-module tb_output -Mdir $(OUTPUT)/full -o tb_output \
	    tb/output/tb_output.sv $(OUTPUT_RTL) > $(OUTPUT)/full_build.log 2>&1; then \
	  for scenario in live drift; do \
	    echo "output: running $$scenario at full size"; \
	    timeout 1200 $(OUTPUT)/full/tb_output +scenario=$$scenario +frames=4 +log=$(OUTPUT)/full_$$scenario.log \
	      > $(OUTPUT)/full_$$scenario.out 2>&1; \
	    python3 tb/output/check_output.py $(OUTPUT)/full_$$scenario.log --scenario full-$$scenario \
	      --result $(OUTPUT)/full_$$scenario.check > /dev/null 2>&1 \
	      || echo "output-full-$$scenario fail checker crashed" >> $(OUTPUT_RESULTS)/output_full.result; \
	    cat $(OUTPUT)/full_$$scenario.check >> $(OUTPUT_RESULTS)/output_full.result 2>/dev/null; \
	  done; \
	else echo "output-full fail does not build, see $(OUTPUT)/full_build.log" > $(OUTPUT_RESULTS)/output_full.result; fi
	@test -s $(OUTPUT_RESULTS)/output_full.result || echo "output-full fail no checks recorded" >> $(OUTPUT_RESULTS)/output_full.result
	@cat $(OUTPUT_RESULTS)/output_full.result
