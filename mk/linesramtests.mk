# Top-level scenarios of line SRAM entries cut by a dec reset

LINESRAMTEST_SCENARIOS := dec_cut_embedded dec_cut_line
LINESRAMTEST_TARGETS := $(addprefix tb_,$(LINESRAMTEST_SCENARIOS))

.PHONY: $(LINESRAMTEST_TARGETS)
TB_POOL_SCENARIOS += $(LINESRAMTEST_SCENARIOS)

# tb.mk is read after this file and sets its scenario list plainly.
tb-coverage: TB_SCENARIOS += $(LINESRAMTEST_SCENARIOS)

# Same run and result rules as the scenarios of tb.mk
$(LINESRAMTEST_TARGETS): tb_%: tb_top_build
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
