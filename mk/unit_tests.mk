# Unit tests of the output path, the field store and the CSI-2 ports

UNIT_BUILD := $(BUILD)/unit
UNIT_RESULTS := $(BUILD)/results
UNIT_ACTIVE_LINES := 8
UNIT_TIMEOUT := 300
UNIT_VERILATOR := verilator --cc --exe --build -j 4 -O3 --output-split 3000 --output-split-cfuncs 3000 -Wno-fatal -Wno-lint -Wno-style -Werror-PINMISSING
UNIT_CFLAGS := -O2 -std=c++17 -DACTIVE_LINES=$(UNIT_ACTIVE_LINES) -I$(abspath model/system) -I$(abspath tb/bfm)
UNIT_CDC := rtl/ks_cdc_fifo.sv rtl/ks_reset_bridge.sv rtl/ks_sync.sv

.PHONY: unit_output unit_field_store unit_csi_port
TEST_TARGETS += unit_output unit_field_store unit_csi_port

# Run every scenario of one bench in parallel and gather the result lines.
# A scenario that crashes, times out or records nothing leaves a fail.
# $(1) bench, $(2) scenarios
define unit_run
	@for scenario in $(2); do \
	  ( echo "$(1): running $$scenario"; \
	    rm -f $(UNIT_BUILD)/$(1)/$$scenario.result; \
	    timeout $(UNIT_TIMEOUT) $(UNIT_BUILD)/$(1)/obj/$(1) --scenario $$scenario \
	      --result $(UNIT_BUILD)/$(1)/$$scenario.result > $(UNIT_BUILD)/$(1)/$$scenario.log 2>&1 \
	      || echo "$(1)-$$scenario-run fail exited with status $$?, see $(UNIT_BUILD)/$(1)/$$scenario.log" \
	        >> $(UNIT_BUILD)/$(1)/$$scenario.result; \
	    test -s $(UNIT_BUILD)/$(1)/$$scenario.result \
	      || echo "$(1)-$$scenario-run fail no checks recorded" > $(UNIT_BUILD)/$(1)/$$scenario.result; \
	    echo "$(1): $$scenario done, $$(grep -c ' fail' $(UNIT_BUILD)/$(1)/$$scenario.result) failing" ) & \
	done; wait
	@for scenario in $(2); do cat $(UNIT_BUILD)/$(1)/$$scenario.result; done > $(UNIT_RESULTS)/$(1).result
endef

# Output path: timer, de-interlacer and line SRAM against the system model
UNIT_OUTPUT_RTL := rtl/ks_frame_timer.sv rtl/ks_deinterlacer.sv rtl/ks_test_pattern.sv rtl/ks_line_sram.sv $(UNIT_CDC)
UNIT_OUTPUT_SCENARIOS := lock lost relock parity pattern hold starved resets rotation glitch strays overrun underrun \
	embedded embedded_store embedded_resets timestamp flywheel reset_cut_hold reset_cut_start \
	reset_cut_wait reset_cut_line

unit_output:
	@mkdir -p $(UNIT_BUILD)/unit_output $(UNIT_RESULTS)
	@rm -f $(UNIT_RESULTS)/unit_output.result
	@echo "unit_output: building"
	@if $(UNIT_VERILATOR) -GACTIVE_LINES=$(UNIT_ACTIVE_LINES) -CFLAGS "$(UNIT_CFLAGS)" \
	    --top-module unit_output_top -Mdir $(UNIT_BUILD)/unit_output/obj -o unit_output \
	    tb/unit/output/unit_output_top.sv $(UNIT_OUTPUT_RTL) \
	    $(abspath tb/unit/output/unit_output.cpp model/system/ks_frame_timer.cpp model/system/ks_deinterlacer.cpp) \
	    > $(UNIT_BUILD)/unit_output/build.log 2>&1; then \
	  $(MAKE) --no-print-directory unit_output_run; \
	else echo "unit_output-build fail does not build, see $(UNIT_BUILD)/unit_output/build.log" \
	  > $(UNIT_RESULTS)/unit_output.result; fi
	@echo "unit_output: $$(grep -c ' pass' $(UNIT_RESULTS)/unit_output.result) passed, $$(grep -c ' fail' $(UNIT_RESULTS)/unit_output.result) failed"

.PHONY: unit_output_run
unit_output_run:
	$(call unit_run,unit_output,$(UNIT_OUTPUT_SCENARIOS))

# Field store: arbiter and SDRAM controller with the I/O cells and the SDRAM model
UNIT_FIELD_STORE_RTL := rtl/ks_field_store.sv rtl/ks_sdram_ctrl.sv rtl/ks_sdram_test.sv rtl/ks_io_sdram.sv rtl/ks_reset_sync.sv $(UNIT_CDC)
UNIT_FIELD_STORE_SCENARIOS := traffic saturate directed mem_reset dec_reset negative negative_timing

unit_field_store:
	@mkdir -p $(UNIT_BUILD)/unit_field_store $(UNIT_RESULTS)
	@rm -f $(UNIT_RESULTS)/unit_field_store.result
	@echo "unit_field_store: building"
	@if $(UNIT_VERILATOR) -GACTIVE_LINES=$(UNIT_ACTIVE_LINES) -CFLAGS "$(UNIT_CFLAGS)" -y tb/prims \
	    --top-module unit_field_store_top -Mdir $(UNIT_BUILD)/unit_field_store/obj -o unit_field_store \
	    tb/unit/field_store/unit_field_store_top.sv $(UNIT_FIELD_STORE_RTL) \
	    $(abspath tb/unit/field_store/unit_field_store.cpp tb/bfm/sdram_model.cpp) \
	    > $(UNIT_BUILD)/unit_field_store/build.log 2>&1; then \
	  $(MAKE) --no-print-directory unit_field_store_run; \
	else echo "unit_field_store-build fail does not build, see $(UNIT_BUILD)/unit_field_store/build.log" \
	  > $(UNIT_RESULTS)/unit_field_store.result; fi
	@echo "unit_field_store: $$(grep -c ' pass' $(UNIT_RESULTS)/unit_field_store.result) passed, $$(grep -c ' fail' $(UNIT_RESULTS)/unit_field_store.result) failed"

.PHONY: unit_field_store_run
unit_field_store_run:
	$(call unit_run,unit_field_store,$(UNIT_FIELD_STORE_SCENARIOS))

# CSI-2 ports: scheduler and both ports with the primitive models and the receivers
UNIT_CSI_RTL := rtl/ks_csi_pkg.sv rtl/ks_port_balance.sv rtl/ks_port_sched.sv rtl/ks_csi_port.sv rtl/ks_csi_packetizer.sv \
	rtl/ks_csi_sequencer.sv rtl/ks_csi_gearbox.sv rtl/ks_csi_phy.sv rtl/ks_reset_bridge.sv rtl/ks_sync.sv
UNIT_CSI_SCENARIOS := traffic failover dphy resets negative embedded vc_map vc_swap vc_failover vc_drop

unit_csi_port:
	@mkdir -p $(UNIT_BUILD)/unit_csi_port $(UNIT_RESULTS)
	@rm -f $(UNIT_RESULTS)/unit_csi_port.result
	@echo "unit_csi_port: building"
	@if $(UNIT_VERILATOR) --timing --timescale 1ns/1ps -CFLAGS "$(UNIT_CFLAGS)" -y tb/prims \
	    --top-module unit_csi_port_top -Mdir $(UNIT_BUILD)/unit_csi_port/obj -o unit_csi_port \
	    $(UNIT_CSI_RTL) tb/unit/csi_port/unit_csi_port_top.sv \
	    $(abspath tb/unit/csi_port/unit_csi_port.cpp tb/bfm/csi2_receiver.cpp tb/bfm/csi2_packet.cpp model/system/ks_balance.cpp) \
	    > $(UNIT_BUILD)/unit_csi_port/build.log 2>&1; then \
	  $(MAKE) --no-print-directory unit_csi_port_run; \
	else echo "unit_csi_port-build fail does not build, see $(UNIT_BUILD)/unit_csi_port/build.log" \
	  > $(UNIT_RESULTS)/unit_csi_port.result; fi
	@echo "unit_csi_port: $$(grep -c ' pass' $(UNIT_RESULTS)/unit_csi_port.result) passed, $$(grep -c ' fail' $(UNIT_RESULTS)/unit_csi_port.result) failed"

.PHONY: unit_csi_port_run
unit_csi_port_run:
	$(call unit_run,unit_csi_port,$(UNIT_CSI_SCENARIOS))
