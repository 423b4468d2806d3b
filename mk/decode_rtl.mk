# Decode chain RTL: lint, synthesis and out-of-context timing of each unit

DECODE_RTL := $(BUILD)/decode_rtl
DECODE_RTL_RESULTS := $(BUILD)/results
DECODE_RTL_COMMON := rtl/ks_dec_pkg.sv rtl/ks_dec_rom.sv
DECODE_RTL_UNITS := ks_cgs ks_line_lock ks_resampler
DECODE_RTL_CHAIN := $(DECODE_RTL_COMMON) rtl/ks_cgs.sv rtl/ks_line_lock.sv $(sort $(wildcard rtl/ks_chroma*.sv)) \
	rtl/ks_resampler.sv rtl/ks_decoder.sv
DECODE_RTL_MHZ := 108

# The package constants are shared, so not every unit uses each one, and the
# decoder leaves the clamp and gain status ports of ks_cgs open.
DECODE_RTL_LINT := verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY

.PHONY: decode-rtl-lint decode-rtl-ooc
TEST_TARGETS += decode-rtl-lint decode-rtl-ooc

# Lint each unit and the decoder, compile in Icarus, then prove the lint
# fails on a planted unused signal
decode-rtl-lint:
	@mkdir -p $(DECODE_RTL)/lint $(DECODE_RTL_RESULTS)
	@rm -f $(DECODE_RTL_RESULTS)/decode_rtl_lint.result
	@for unit in $(DECODE_RTL_UNITS); do \
	  echo "decode-rtl: lint $$unit"; \
	  if $(DECODE_RTL_LINT) $(DECODE_RTL_COMMON) rtl/$$unit.sv --top-module $$unit > $(DECODE_RTL)/lint/$$unit.log 2>&1; \
	  then echo "decode-rtl-lint-$$unit pass verilator -Wall clean"; \
	  else echo "decode-rtl-lint-$$unit fail $$(grep -m1 '%' $(DECODE_RTL)/lint/$$unit.log)"; fi >> $(DECODE_RTL_RESULTS)/decode_rtl_lint.result; \
	done
	@echo "decode-rtl: lint ks_decoder"
	@if [ ! -f rtl/ks_chroma.sv ]; then echo "decode-rtl-lint-ks_decoder fail rtl/ks_chroma.sv is missing"; \
	elif $(DECODE_RTL_LINT) $(DECODE_RTL_CHAIN) --top-module ks_decoder > $(DECODE_RTL)/lint/ks_decoder.log 2>&1; \
	then echo "decode-rtl-lint-ks_decoder pass verilator -Wall clean"; \
	else echo "decode-rtl-lint-ks_decoder fail $$(grep -m1 '%' $(DECODE_RTL)/lint/ks_decoder.log)"; fi >> $(DECODE_RTL_RESULTS)/decode_rtl_lint.result
	@echo "decode-rtl: Icarus"
	@if [ ! -f rtl/ks_chroma.sv ]; then echo "decode-rtl-icarus fail rtl/ks_chroma.sv is missing"; \
	elif iverilog -g2012 -o $(DECODE_RTL)/lint/icarus.vvp $(DECODE_RTL_CHAIN) > $(DECODE_RTL)/lint/icarus.log 2>&1; \
	then echo "decode-rtl-icarus pass compiles in iverilog -g2012"; \
	else echo "decode-rtl-icarus fail $$(grep -m1 error $(DECODE_RTL)/lint/icarus.log)"; fi >> $(DECODE_RTL_RESULTS)/decode_rtl_lint.result
	@sed '/^endmodule/i logic spare;' rtl/ks_cgs.sv > $(DECODE_RTL)/lint/planted_cgs.sv
	@if $(DECODE_RTL_LINT) $(DECODE_RTL_COMMON) $(DECODE_RTL)/lint/planted_cgs.sv --top-module ks_cgs > $(DECODE_RTL)/lint/planted.log 2>&1; \
	then echo "decode-rtl-lint-negative fail a planted unused signal passed"; \
	else echo "decode-rtl-lint-negative pass a planted unused signal is reported"; fi >> $(DECODE_RTL_RESULTS)/decode_rtl_lint.result
	@cat $(DECODE_RTL_RESULTS)/decode_rtl_lint.result

# Resampler fire spacing in both simulators: one line at the minimum step of
# line lock must run through, and one at 1.5 samples must stop on its second
# pixel
FIRE_SPACING := $(DECODE_RTL)/fire_spacing
FIRE_SPACING_RTL := $(DECODE_RTL_COMMON) rtl/ks_resampler.sv tb/decode/tb_fire_spacing.sv
FIRE_SPACING_PLANTED := +step=25165824

.PHONY: decode-rtl-fire-spacing
TEST_TARGETS += decode-rtl-fire-spacing

decode-rtl-fire-spacing:
	@mkdir -p $(FIRE_SPACING) $(DECODE_RTL_RESULTS)
	@rm -f $(DECODE_RTL_RESULTS)/decode_rtl_fire_spacing.result $(FIRE_SPACING)/*.log
	@echo "decode-rtl: fire spacing in Icarus"
	@if iverilog -g2012 -o $(FIRE_SPACING)/fire.vvp $(FIRE_SPACING_RTL) > $(FIRE_SPACING)/icarus_build.log 2>&1; then \
	  timeout 120 vvp -n $(FIRE_SPACING)/fire.vvp > $(FIRE_SPACING)/icarus.log 2>&1; \
	  timeout 120 vvp -n $(FIRE_SPACING)/fire.vvp $(FIRE_SPACING_PLANTED) > $(FIRE_SPACING)/icarus_planted.log 2>&1; \
	fi; true
	@echo "decode-rtl: fire spacing in Verilator"
	@if verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -O2 --top-module tb_fire_spacing \
	    -Mdir $(FIRE_SPACING)/vobj $(FIRE_SPACING_RTL) > $(FIRE_SPACING)/verilator_build.log 2>&1; then \
	  timeout 120 $(FIRE_SPACING)/vobj/Vtb_fire_spacing > $(FIRE_SPACING)/verilator.log 2>&1; \
	  timeout 120 $(FIRE_SPACING)/vobj/Vtb_fire_spacing $(FIRE_SPACING_PLANTED) > $(FIRE_SPACING)/verilator_planted.log 2>&1; \
	fi; true
	@for simulator in icarus verilator; do \
	  if grep -q "fire_spacing: 1280 pixels, no two fires" $(FIRE_SPACING)/$$simulator.log 2>/dev/null \
	     && ! grep -qi "fatal" $(FIRE_SPACING)/$$simulator.log; \
	  then echo "decode-rtl-fire-spacing-$$simulator pass 1280 pixels at the minimum step of line lock, no two fires in consecutive cycles"; \
	  else echo "decode-rtl-fire-spacing-$$simulator fail the run at the minimum step did not finish its line, see $(FIRE_SPACING)/$$simulator.log"; fi; \
	  if grep -q "pixel 1 fired in the cycle after pixel 0" $(FIRE_SPACING)/$${simulator}_planted.log 2>/dev/null \
	     && ! grep -q "fire_spacing: [0-9]* pixels" $(FIRE_SPACING)/$${simulator}_planted.log; \
	  then echo "decode-rtl-fire-spacing-$$simulator-negative pass a step of 1.5 samples stops the run at its second pixel"; \
	  else echo "decode-rtl-fire-spacing-$$simulator-negative fail a step of 1.5 samples did not stop the run, see $(FIRE_SPACING)/$${simulator}_planted.log"; fi; \
	done > $(DECODE_RTL_RESULTS)/decode_rtl_fire_spacing.result
	@cat $(DECODE_RTL_RESULTS)/decode_rtl_fire_spacing.result

# Synthesis of one unit ($(1)) with its files ($(2)) into folder $(5), then
# out-of-context place and route on clock $(3) unless $(4) is "synth"
define decode_rtl_unit
	out=$(5)/$(1); \
	echo "decode-rtl: synthesis of $(1)"; \
	rm -f $$out.json $$out.stat $$out.pnr.log; \
	timeout 900 yosys -q -l $$out.synth.log -p "read_slang $(2) --top $(1); \
	  synth_ecp5 -top $(1) -json $$out.json; tee -q -o $$out.stat stat" > /dev/null 2>&1; \
	if [ -f $$out.stat ]; then \
	  echo "decode-rtl-synth-$(1) pass $$(awk '$$2 ~ /^(LUT4|CCU2C|TRELLIS_FF|DP16KD|MULT18X18D)$$/ {printf "%s %s ", $$1, $$2}' $$out.stat)"; \
	else echo "decode-rtl-synth-$(1) fail see $$out.synth.log"; fi > $$out.result; \
	if [ "$(4)" != synth ]; then \
	  echo "decode-rtl: place and route of $(1)"; \
	  echo 'ctx.addClock("$(3)", $(DECODE_RTL_MHZ))' > $$out.clocks.py; \
	  timeout 1200 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $$out.json --out-of-context \
	    --pre-pack $$out.clocks.py --seed 1 -l $$out.pnr.log > /dev/null 2>&1; \
	  python3 tb/csi2/fmax_result.py $$out.pnr.log $(3) $(DECODE_RTL_MHZ) decode-rtl-ooc-$(1) >> $$out.result; \
	fi
endef

# Synthesize each unit alone and place and route it out of context, a third
# above the 81 MHz dec clock, in parallel. The decoder is only synthesized
# here, because its place and route takes minutes. The last two checks read
# one log against an unreachable target and synthesize a unit that does not
# parse, and both must fail.
decode-rtl-ooc:
	@mkdir -p $(DECODE_RTL)/ooc $(DECODE_RTL_RESULTS)
	@rm -f $(DECODE_RTL_RESULTS)/decode_rtl_ooc.result $(DECODE_RTL)/ooc/*.result
	@for unit in $(DECODE_RTL_UNITS); do ( \
	  $(call decode_rtl_unit,$$unit,$(DECODE_RTL_COMMON) rtl/$$unit.sv,clk,ooc,$(DECODE_RTL)/ooc) ) & done; \
	if [ -f rtl/ks_chroma.sv ]; then ( $(call decode_rtl_unit,ks_decoder,$(DECODE_RTL_CHAIN),clk_dec,synth,$(DECODE_RTL)/ooc) ) & \
	else echo "decode-rtl-synth-ks_decoder fail rtl/ks_chroma.sv is missing" > $(DECODE_RTL)/ooc/ks_decoder.result; fi; \
	wait
	@for unit in $(DECODE_RTL_UNITS) ks_decoder; do \
	  cat $(DECODE_RTL)/ooc/$$unit.result 2>/dev/null || echo "decode-rtl-ooc-$$unit fail no result"; \
	done > $(DECODE_RTL_RESULTS)/decode_rtl_ooc.result
	@if python3 tb/csi2/fmax_result.py $(DECODE_RTL)/ooc/ks_cgs.pnr.log clk 1000 negative | grep -q " fail "; \
	then echo "decode-rtl-ooc-negative pass a target above the routed Fmax is reported"; \
	else echo "decode-rtl-ooc-negative fail a target above the routed Fmax passed"; fi >> $(DECODE_RTL_RESULTS)/decode_rtl_ooc.result
	@mkdir -p $(DECODE_RTL)/planted
	@sed 's/^endmodule/endmodul/' rtl/ks_cgs.sv > $(DECODE_RTL)/planted/ks_cgs.sv
	@$(call decode_rtl_unit,ks_cgs,$(DECODE_RTL_COMMON) $(DECODE_RTL)/planted/ks_cgs.sv,clk,synth,$(DECODE_RTL)/planted) > /dev/null
	@if grep -q " fail " $(DECODE_RTL)/planted/ks_cgs.result; \
	then echo "decode-rtl-synth-negative pass a unit that does not parse is reported"; \
	else echo "decode-rtl-synth-negative fail a unit that does not parse passed"; fi >> $(DECODE_RTL_RESULTS)/decode_rtl_ooc.result
	@cat $(DECODE_RTL_RESULTS)/decode_rtl_ooc.result

# The whole decoder out of context, outside CI, in a folder of its own so
# that a CI run beside it leaves its files alone
.PHONY: decode-rtl-ooc-decoder
RELEASE_TARGETS += decode-rtl-ooc-decoder

decode-rtl-ooc-decoder:
	@mkdir -p $(DECODE_RTL)/decoder $(DECODE_RTL_RESULTS)
	@$(call decode_rtl_unit,ks_decoder,$(DECODE_RTL_CHAIN),clk_dec,ooc,$(DECODE_RTL)/decoder)
	@cp $(DECODE_RTL)/decoder/ks_decoder.result $(DECODE_RTL_RESULTS)/decode_rtl_ooc_decoder.result
	@cat $(DECODE_RTL_RESULTS)/decode_rtl_ooc_decoder.result

# The resampler's tick, tilt take and tilt queue flags are registers that
# stand for comparisons of the queue heads and counters. A k-induction proof
# shows each equal to its comparison in every cycle after reset, then four
# copies with one planted fault each must fail it.
FLAGS_PROOF := $(DECODE_RTL)/flags_proof
FLAGS_PROOF_PLANTS := \
	entry 's/entry_start == sample_plus : entry_start == sample;/entry_start == sample : entry_start == sample;/' \
	take 's/!tick \&\& line_seen \&\& line_locked_front/!tick \&\& line_locked_front/' \
	current 's/tilt_queue_valid\[0\] \&\& tilt_queue_start\[0\] == queue_start\[0\];/tilt_queue_start[0] == queue_start[0];/' \
	older 's/: line_seen \&\& behind(tilt_start, line_start);/: behind(tilt_start, line_start);/'

.PHONY: resampler-flags-proof
TEST_TARGETS += resampler-flags-proof

# $(1) name, $(2) resampler source
define flags_proof_run
	{ printf '[options]\nmode prove\ndepth 8\n\n[engines]\nsmtbmc yices\n\n[script]\n'; \
	  printf 'read_slang -D FORMAL ks_dec_pkg.sv ks_dec_rom.sv ks_resampler.sv --top ks_resampler\nprep -top ks_resampler\n\n'; \
	  printf '[files]\n%s\n%s\nks_resampler.sv %s\nmodel/tables/ks_luma_phase.hex %s\n' \
	    $(abspath rtl/ks_dec_pkg.sv) $(abspath rtl/ks_dec_rom.sv) $(abspath $(2)) $(abspath model/tables/ks_luma_phase.hex); \
	} > $(FLAGS_PROOF)/$(1).sby; \
	timeout 300 sby -f -d $(FLAGS_PROOF)/$(1) $(FLAGS_PROOF)/$(1).sby > $(FLAGS_PROOF)/$(1).log 2>&1
endef

resampler-flags-proof:
	@mkdir -p $(FLAGS_PROOF) $(DECODE_RTL_RESULTS)
	@rm -f $(DECODE_RTL_RESULTS)/resampler_flags_proof.result
	@echo "resampler-flags-proof: k-induction on rtl/ks_resampler.sv"
	@$(call flags_proof_run,resampler,rtl/ks_resampler.sv); \
	asserts=$$(grep -c 'assert (' rtl/ks_resampler.sv); \
	if grep -q "DONE (PASS" $(FLAGS_PROOF)/resampler.log && grep -q "successful proof by k-induction" $(FLAGS_PROOF)/resampler.log \
	   && [ "$$asserts" = 4 ]; \
	then echo "resampler-flags-proof pass tick_ready, take_ready, head_current and head_older equal their comparisons in every cycle after reset (k-induction, depth 8)"; \
	else echo "resampler-flags-proof fail $$asserts assertions, see $(FLAGS_PROOF)/resampler.log"; fi >> $(DECODE_RTL_RESULTS)/resampler_flags_proof.result
	@set -- $(FLAGS_PROOF_PLANTS); while [ $$# -ge 2 ]; do \
	  name=$$1; edit=$$2; shift 2; \
	  sed "$$edit" rtl/ks_resampler.sv > $(FLAGS_PROOF)/planted_$$name.sv; \
	  if cmp -s rtl/ks_resampler.sv $(FLAGS_PROOF)/planted_$$name.sv; then \
	    echo "resampler-flags-proof-negative-$$name fail the planted fault did not apply"; continue; fi; \
	  $(call flags_proof_run,planted_$$name,$(FLAGS_PROOF)/planted_$$name.sv); \
	  if grep -q "DONE (FAIL" $(FLAGS_PROOF)/planted_$$name.log && grep -q "failed assertion.* step [0-9]" $(FLAGS_PROOF)/planted_$$name.log; \
	  then echo "resampler-flags-proof-negative-$$name pass a planted fault is refused with a trace from reset"; \
	  else echo "resampler-flags-proof-negative-$$name fail a planted fault was not refused from reset, see $(FLAGS_PROOF)/planted_$$name.log"; fi; \
	done >> $(DECODE_RTL_RESULTS)/resampler_flags_proof.result
	@cat $(DECODE_RTL_RESULTS)/resampler_flags_proof.result
