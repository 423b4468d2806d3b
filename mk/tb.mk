# Top-level testbench and its bus models

TB_BUILD := $(BUILD)/tb
TB_CXX := g++ -std=c++17 -O2 -Wall -Wextra
TB_BFM_SOURCES := tb/bfm/csi2_packet.cpp tb/bfm/csi2_receiver.cpp tb/bfm/sdram_model.cpp tb/bfm/i2c_master.cpp
TB_BFM_HEADERS := $(wildcard tb/bfm/*.h tb/selftest/*.h)

# Bus model self-tests on hand-made stimulus
TB_SELFTESTS := tb_selftest_csi2_receiver tb_selftest_sdram_model tb_selftest_i2c_master tb_selftest_frame_checker
TEST_TARGETS += $(TB_SELFTESTS)

# The frame checker works on system model entries.
TB_SELFTEST_EXTRA_frame_checker := -Imodel/system tb/top/frame_checker.cpp $(SYSTEM_LIB) $(DECODE_BUILD)/libks_decode.a

.PHONY: $(TB_SELFTESTS)
$(TB_SELFTESTS): tb_selftest_%: $(TB_BFM_SOURCES) $(TB_BFM_HEADERS)
	@mkdir -p $(TB_BUILD) $(BUILD)/results
	@echo "tb: self-test $*"
	@rm -f $(BUILD)/results/$@.result
	@if { test -z "$(TB_SELFTEST_EXTRA_$*)" || $(MAKE) --no-print-directory $(SYSTEM_LIB) $(DECODE_BUILD)/libks_decode.a; } \
	      > $(TB_BUILD)/test_$*.log 2>&1 && \
	    $(TB_CXX) tb/selftest/test_$*.cpp $(TB_BFM_SOURCES) $(TB_SELFTEST_EXTRA_$*) -o $(TB_BUILD)/test_$* >> $(TB_BUILD)/test_$*.log 2>&1; then \
	  timeout 120 $(TB_BUILD)/test_$* $(BUILD)/results/$@.result >> $(TB_BUILD)/test_$*.log 2>&1 \
	    || echo "$@ fail exited with status $$?, see $(TB_BUILD)/test_$*.log" >> $(BUILD)/results/$@.result; \
	  test -s $(BUILD)/results/$@.result || echo "$@ fail no checks recorded" >> $(BUILD)/results/$@.result; \
	else echo "$@ fail does not compile, see $(TB_BUILD)/test_$*.log" > $(BUILD)/results/$@.result; fi
	@grep -c " pass" $(BUILD)/results/$@.result | xargs echo "tb: $* checks passed:"

# Top-level testbench in Verilator, one binary for every scenario
TB_TOP_BUILD := $(TB_BUILD)/top
TB_TOP_SIM := $(TB_TOP_BUILD)/obj/tb_top_sim
TB_ACTIVE_LINES := 8
# SOURCE_ID of the testbench build, 0x5A3C96E1, which tb_source_id reads back
TB_SOURCE_ID := 1513920225
TB_SCENARIOS := smoke bringup unplug parity failover late_port reset_dec reset_mem reset_byte reset_sclk_a \
  reset_sclk_b dphy_timing pattern lane_error
TB_SCENARIO_TARGETS := $(addprefix tb_,$(TB_SCENARIOS))
TB_SCENARIO_TIMEOUT := 1800
TB_MODEL_LIBS := $(SYSTEM_LIB) $(ENCODER_OBJECT) $(DECODE_BUILD)/libks_decode.a
TB_TOP_CXX_FLAGS := -O2 -std=c++17 -DTB_SOURCE_ID=$(TB_SOURCE_ID) -I$(abspath model/system) -I$(abspath model/common) \
  -I$(abspath model/encoder) -I$(abspath model/decode)
TB_TOP_SOURCES := tb/top/tb_top.sv $(abspath tb/top/tb_main.cpp tb/top/scenarios_registers.cpp tb/top/scenarios_counters.cpp tb/top/scenarios_i2c.cpp tb/top/scenarios_embedded.cpp tb/top/scenarios_modes.cpp tb/top/scenarios_memtest.cpp tb/top/scenarios_flywheel.cpp tb/top/scenarios_adc.cpp tb/top/scenarios_failover_vc.cpp tb/top/scenarios_line_sram.cpp tb/top/vc_watch.cpp tb/top/harness.cpp \
  tb/top/frame_checker.cpp \
  $(TB_BFM_SOURCES))
# Split the generated C++ into small files. Unsplit, one file of the top level
# took 13 minutes to compile on a loaded machine, 916 s in all against 109 s split.
TB_VERILATOR := verilator --cc --exe --build --timing -j 8 -O3 --x-assign fast --x-initial fast --output-split 3000 --output-split-cfuncs 3000 \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -y tb/prims --top-module tb_top

.PHONY: tb_top_build $(TB_SCENARIO_TARGETS) tb-coverage

# A failed build leaves a status line that every scenario turns into its own fail.
tb_top_build:
	@mkdir -p $(TB_TOP_BUILD)
	@echo "tb: building the top-level testbench"
	@rm -f $(TB_TOP_BUILD)/build.status
	@if $(MAKE) --no-print-directory $(TB_MODEL_LIBS) > $(TB_TOP_BUILD)/build.log 2>&1 && \
	    $(TB_VERILATOR) -GACTIVE_LINES=$(TB_ACTIVE_LINES) -GSOURCE_ID=$(TB_SOURCE_ID) -Mdir $(TB_TOP_BUILD)/obj -CFLAGS "$(TB_TOP_CXX_FLAGS)" \
	      -f flow/rtl.f $(TB_TOP_SOURCES) $(abspath $(TB_MODEL_LIBS)) -o tb_top_sim >> $(TB_TOP_BUILD)/build.log 2>&1; \
	then echo ok > $(TB_TOP_BUILD)/build.status; \
	else echo "does not build, see $(TB_TOP_BUILD)/build.log" > $(TB_TOP_BUILD)/build.status; fi
	@echo "tb: build $$(cat $(TB_TOP_BUILD)/build.status)"

$(TB_SCENARIO_TARGETS): tb_%: tb_top_build
	@mkdir -p $(BUILD)/results
	@echo "tb: scenario $*"
	@rm -f $(BUILD)/results/tb_$*.result
	@if [ "$$(cat $(TB_TOP_BUILD)/build.status 2>/dev/null)" = ok ]; then \
	  timeout $(TB_SCENARIO_TIMEOUT) $(TB_TOP_SIM) --scenario $* --result $(BUILD)/results/tb_$*.result \
	    > $(TB_TOP_BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then echo "tb_$* fail exited with status $$status, see $(TB_TOP_BUILD)/$*.log" \
	    >> $(BUILD)/results/tb_$*.result; fi; \
	  test -s $(BUILD)/results/tb_$*.result || echo "tb_$* fail no checks recorded" > $(BUILD)/results/tb_$*.result; \
	else echo "tb_$* fail testbench $$(cat $(TB_TOP_BUILD)/build.status 2>/dev/null)" > $(BUILD)/results/tb_$*.result; fi
	@echo "tb: $* $$(grep -c ' pass' $(BUILD)/results/tb_$*.result) passed, $$(grep -c ' fail' $(BUILD)/results/tb_$*.result) failed"

# make test runs every scenario in one pool on slots taken from make, in the
# order of their wall times in the CI run of 6da2372 so that no long one
# starts last
TB_POOL_SCENARIOS += $(TB_SCENARIOS)
TB_POOL_FIRST := unplug bringup parity failover reset_mem reset_byte reset_dec vc_drop_failover late_port \
  reset_sclk_a reset_sclk_b memtest_start_tick smoke vc_in_phase dphy_timing flywheel_drift_in adc_round \
  flywheel_sync_loss channel_off memtest_second_start pattern adc_resets memtest_queued_reads late_lines \
  port_counters port_full memtest_failover memtest_reset_mem port_maxima_two memtest_start_in_mem_reset \
  mem_reset_tick memtest_streaming memtest_reset_dec lane_error embedded_off adc_faults

.PHONY: tb-scenarios
tb-scenarios: tb_top_build
	+@python3 scripts/run_scenarios.py --sim $(TB_TOP_SIM) --build-status $(TB_TOP_BUILD)/build.status \
	  --results $(BUILD)/results --logs $(TB_TOP_BUILD) --timeout $(TB_SCENARIO_TIMEOUT) \
	  --first "$(TB_POOL_FIRST)" $(TB_POOL_SCENARIOS)

TEST_TARGETS += tb-scenarios

# Line coverage of the RTL over every scenario
TB_COVERAGE_BUILD := $(TB_BUILD)/coverage
TB_COVERAGE_JOBS := 14

$(TB_COVERAGE_BUILD)/inputs.stamp: stamp-check
	@$(STAMP) $@ --stage coverage --setting "ACTIVE_LINES=$(TB_ACTIVE_LINES) coverage-line $(TB_SCENARIOS)" \
	    $(TB_STAMP_SETTINGS) $(TB_STAMP_INPUTS) tb/top/coverage_summary.py

# Build, runs and merge, redone only when the stamp changes. A result that is
# not a pass drops the stamp, so the next make tries again.
$(TB_COVERAGE_BUILD)/coverage.result: $(TB_COVERAGE_BUILD)/inputs.stamp
	@mkdir -p $(TB_COVERAGE_BUILD)
	@echo "tb: coverage build"
	@rm -f $(TB_COVERAGE_BUILD)/*.dat
	@if $(MAKE) --no-print-directory $(TB_MODEL_LIBS) > $(TB_COVERAGE_BUILD)/build.log 2>&1 && \
	    $(TB_VERILATOR) --coverage-line -GACTIVE_LINES=$(TB_ACTIVE_LINES) -GSOURCE_ID=$(TB_SOURCE_ID) -Mdir $(TB_COVERAGE_BUILD)/obj \
	      -CFLAGS "$(TB_TOP_CXX_FLAGS)" -f flow/rtl.f $(TB_TOP_SOURCES) $(abspath $(TB_MODEL_LIBS)) -o tb_top_cov \
	      >> $(TB_COVERAGE_BUILD)/build.log 2>&1; then \
	  echo "tb: coverage runs of $(words $(TB_SCENARIOS)) scenarios in parallel" >&2; \
	  printf "%s\n" $(TB_SCENARIOS) | xargs -P $(TB_COVERAGE_JOBS) -I{} sh -c \
	    'TB_COVERAGE_FILE=$(TB_COVERAGE_BUILD)/{}.dat timeout 3600 $(TB_COVERAGE_BUILD)/obj/tb_top_cov \
	       --scenario {} > $(TB_COVERAGE_BUILD)/{}.log 2>&1; echo "tb: coverage run {} done" >&2'; \
	  if verilator_coverage --write-info $(TB_COVERAGE_BUILD)/coverage.info $(TB_COVERAGE_BUILD)/*.dat \
	       > $(TB_COVERAGE_BUILD)/merge.log 2>&1; then \
	    python3 tb/top/coverage_summary.py $(TB_COVERAGE_BUILD)/coverage.info 90 2> $(TB_COVERAGE_BUILD)/files.txt; \
	  else echo "tb_line_coverage fail no coverage data, see $(TB_COVERAGE_BUILD)/merge.log"; fi; \
	else echo "tb_line_coverage fail coverage build, see $(TB_COVERAGE_BUILD)/build.log"; fi > $@
	@grep -q " pass " $@ || rm -f $<

tb-coverage: $(TB_COVERAGE_BUILD)/coverage.result
	@mkdir -p $(BUILD)/results
	@cp $< $(BUILD)/results/tb_coverage.result
	@cat $(BUILD)/results/tb_coverage.result

RELEASE_TARGETS += tb-coverage
