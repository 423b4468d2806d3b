# SDRAM test scenarios of the top-level testbench

MEMTEST_SCENARIOS := memtest_streaming memtest_failover memtest_queued_reads memtest_second_start \
  memtest_reset_mem memtest_reset_dec memtest_start_in_mem_reset memtest_start_tick
MEMTEST_TARGETS := $(addprefix tb_,$(MEMTEST_SCENARIOS))

.PHONY: $(MEMTEST_TARGETS)
TB_POOL_SCENARIOS += $(MEMTEST_SCENARIOS)

# tb.mk is read after this file and sets its scenario list plainly.
tb-coverage: TB_SCENARIOS += $(MEMTEST_SCENARIOS)

# Same run and result rules as the scenarios of tb.mk
$(MEMTEST_TARGETS): tb_%: tb_top_build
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
