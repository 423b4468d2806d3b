# SDRAM test engine: field store, controller, I/O cells and the SDRAM model
# with one planted board fault a scenario

SDRAM_TEST_RTL := rtl/ks_field_store.sv rtl/ks_sdram_ctrl.sv rtl/ks_sdram_test.sv rtl/ks_io_sdram.sv \
	rtl/ks_reset_sync.sv rtl/ks_cdc_fifo.sv rtl/ks_reset_bridge.sv rtl/ks_sync.sv
SDRAM_TEST_SOURCES := tb/unit/sdram_test/unit_sdram_test_top.sv $(SDRAM_TEST_RTL) \
	$(abspath tb/unit/sdram_test/unit_sdram_test.cpp tb/bfm/sdram_model.cpp)
SDRAM_TEST_FAULTS := dq17_low dq40_high dq_short a3_low a_short ba1_low dqm0_low dqm1_high dqm1_high_pulled dqm1_high_pullup cell \
	bank3_dead
SDRAM_TEST_SCENARIOS := clean $(SDRAM_TEST_FAULTS) second_start dec_reset link_down start_in_dec_reset \
	start_before_init

# $(1) bench name, $(2) ACTIVE_LINES
define sdram_test_build
	@mkdir -p $(UNIT_BUILD)/$(1) $(UNIT_RESULTS)
	@rm -f $(UNIT_RESULTS)/$(1).result
	@echo "$(1): building with ACTIVE_LINES $(2)"
	@if $(UNIT_VERILATOR) -GACTIVE_LINES=$(2) \
	    -CFLAGS "-O2 -std=c++17 -DACTIVE_LINES=$(2) -DBENCH_NAME=$(1) -I$(abspath tb/bfm)" -y tb/prims \
	    --top-module unit_sdram_test_top -Mdir $(UNIT_BUILD)/$(1)/obj -o $(1) $(SDRAM_TEST_SOURCES) \
	    > $(UNIT_BUILD)/$(1)/build.log 2>&1; then \
	  $(MAKE) --no-print-directory $(1)_run; \
	else echo "$(1)-build fail does not build, see $(UNIT_BUILD)/$(1)/build.log" \
	  > $(UNIT_RESULTS)/$(1).result; fi
	@echo "$(1): $$(grep -c ' pass' $(UNIT_RESULTS)/$(1).result) passed, $$(grep -c ' fail' $(UNIT_RESULTS)/$(1).result) failed"
endef

# Reduced array of 64 rows a bank in make test
.PHONY: unit_sdram_test unit_sdram_test_run
TEST_TARGETS += unit_sdram_test

unit_sdram_test:
	$(call sdram_test_build,unit_sdram_test,$(UNIT_ACTIVE_LINES))

unit_sdram_test_run:
	$(call unit_run,unit_sdram_test,$(SDRAM_TEST_SCENARIOS))

# Full array of 2880 rows a bank, about 40 s a scenario. A dead bank there
# fails more reads than the count holds.
.PHONY: unit_sdram_test_full unit_sdram_test_full_run
TEST_TARGETS += unit_sdram_test_full

unit_sdram_test_full:
	$(call sdram_test_build,unit_sdram_test_full,360)

# Allow 1200 s a scenario, because the release runs it beside the full-size
# scenarios, where the cell scenario passed the 300 s of the other benches.
unit_sdram_test_full_run: UNIT_TIMEOUT := 1200
unit_sdram_test_full_run:
	$(call unit_run,unit_sdram_test_full,clean cell bank3_dead)

# An engine that writes P(n) into every word of a phase 1 burst leaves the
# pattern on the undriven lanes, and the dqm1_high table check must refuse it
SDRAM_TEST_PLANTED = $(UNIT_BUILD)/unit_sdram_test_negative

.PHONY: unit_sdram_test_negative
TEST_TARGETS += unit_sdram_test_negative

unit_sdram_test_negative:
	@mkdir -p $(SDRAM_TEST_PLANTED) $(UNIT_RESULTS)
	@rm -f $(UNIT_RESULTS)/unit_sdram_test_negative.result $(SDRAM_TEST_PLANTED)/dqm1_high.result
	@echo "unit_sdram_test_negative: building an engine with P(n) in every phase 1 word"
	@sed 's/walking(wr_tag\[6:0\]) ^ {64{!wr_first}}/walking(wr_tag[6:0])/' rtl/ks_sdram_test.sv > $(SDRAM_TEST_PLANTED)/ks_sdram_test.sv
	@if cmp -s rtl/ks_sdram_test.sv $(SDRAM_TEST_PLANTED)/ks_sdram_test.sv; then \
	  echo "unit_sdram_test_negative-phase1_uniform fail the fault could not be planted"; \
	elif ! $(UNIT_VERILATOR) -GACTIVE_LINES=$(UNIT_ACTIVE_LINES) \
	    -CFLAGS "-O2 -std=c++17 -DACTIVE_LINES=$(UNIT_ACTIVE_LINES) -DBENCH_NAME=unit_sdram_test_negative -I$(abspath tb/bfm)" \
	    -y tb/prims --top-module unit_sdram_test_top -Mdir $(SDRAM_TEST_PLANTED)/obj -o unit_sdram_test_negative \
	    tb/unit/sdram_test/unit_sdram_test_top.sv $(filter-out rtl/ks_sdram_test.sv,$(SDRAM_TEST_RTL)) \
	    $(SDRAM_TEST_PLANTED)/ks_sdram_test.sv $(abspath tb/unit/sdram_test/unit_sdram_test.cpp tb/bfm/sdram_model.cpp) \
	    > $(SDRAM_TEST_PLANTED)/build.log 2>&1; then \
	  echo "unit_sdram_test_negative-phase1_uniform fail the planted copy does not build, see $(SDRAM_TEST_PLANTED)/build.log"; \
	else \
	  echo "unit_sdram_test_negative: running dqm1_high" >&2; \
	  timeout $(UNIT_TIMEOUT) $(SDRAM_TEST_PLANTED)/obj/unit_sdram_test_negative --scenario dqm1_high \
	    --result $(SDRAM_TEST_PLANTED)/dqm1_high.result > $(SDRAM_TEST_PLANTED)/dqm1_high.log 2>&1; \
	  if grep -q '^unit_sdram_test_negative-dqm1_high-table fail' $(SDRAM_TEST_PLANTED)/dqm1_high.result 2>/dev/null; \
	  then echo "unit_sdram_test_negative-phase1_uniform pass P(n) in every phase 1 word is refused by the dqm1_high table check: $$(grep -o 'idle done phase [0-9] count [0-9]*' $(SDRAM_TEST_PLANTED)/dqm1_high.result | head -1)"; \
	  else echo "unit_sdram_test_negative-phase1_uniform fail P(n) in every phase 1 word went unseen, see $(SDRAM_TEST_PLANTED)/dqm1_high.log"; fi; \
	fi > $(UNIT_RESULTS)/unit_sdram_test_negative.result
	@cat $(UNIT_RESULTS)/unit_sdram_test_negative.result
