# Virtual channel map, timestamp, reset-in-failover and streaming I2C scenarios
# of the top-level testbench

MODETEST_SCENARIOS := reset_dec_failover reset_mem_failover reset_byte_failover reset_sclk_a_failover \
  reset_sclk_b_failover mem_reset_tick vc_swap vc_timing vc_failover vc_in_phase settings_mid_frame timestamp i2c_streaming vc_drop_failover
MODETEST_TARGETS := $(addprefix tb_,$(MODETEST_SCENARIOS))

.PHONY: $(MODETEST_TARGETS)
TB_POOL_SCENARIOS += $(MODETEST_SCENARIOS)

# tb.mk is read after this file and sets its scenario list plainly.
tb-coverage: TB_SCENARIOS += $(MODETEST_SCENARIOS)

# Same run and result rules as the scenarios of tb.mk
$(MODETEST_TARGETS): tb_%: tb_top_build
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
