# SDRAM test engine: field store, controller, I/O cells and the SDRAM model
# with one planted board fault a scenario

SDRAM_TEST_RTL := rtl/ks_field_store.sv rtl/ks_sdram_ctrl.sv rtl/ks_sdram_test.sv rtl/ks_io_sdram.sv \
	rtl/ks_reset_sync.sv rtl/ks_cdc_fifo.sv rtl/ks_reset_bridge.sv rtl/ks_sync.sv
SDRAM_TEST_SOURCES := tb/unit/sdram_test/unit_sdram_test_top.sv $(SDRAM_TEST_RTL) \
	$(abspath tb/unit/sdram_test/unit_sdram_test.cpp tb/bfm/sdram_model.cpp)
SDRAM_TEST_FAULTS := dq17_low dq40_high dq_short a3_low a_short ba1_low dqm0_low dqm1_high dqm1_high_pulled cell \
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

unit_sdram_test_full_run:
	$(call unit_run,unit_sdram_test_full,clean cell bank3_dead)
