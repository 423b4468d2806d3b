# Counter and frame timer scenarios of the top-level testbench

COUNTERTEST_SCENARIOS := channel_off port_full late_lines port_maxima_two
COUNTERTEST_TARGETS := $(addprefix tb_,$(COUNTERTEST_SCENARIOS))

.PHONY: $(COUNTERTEST_TARGETS)
TB_POOL_SCENARIOS += $(COUNTERTEST_SCENARIOS)

# tb.mk is read after this file and sets its scenario list plainly, so the
# coverage run adds these through a target-specific value.
tb-coverage: TB_SCENARIOS += $(COUNTERTEST_SCENARIOS)

$(COUNTERTEST_TARGETS): tb_%: tb_top_build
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

# port_full on a copy of the register file whose count maxima are all 255, so
# the counts written there go beyond their clamps. The line bursts then
# overrun the line SRAMs, and the no-overrun check must fail. It runs with the
# release, because it needs a testbench build of its own.
COUNTERTEST_PLANT := $(BUILD)/countertests/plant
COUNTERTEST_PLANT_SIM := $(COUNTERTEST_PLANT)/obj/tb_top_sim
RELEASE_TARGETS += tb_port_full_negative

$(COUNTERTEST_PLANT)/inputs.stamp: stamp-check
	@$(STAMP) $@ --stage "port_full plant build" --setting "ACTIVE_LINES=$(TB_ACTIVE_LINES) count maxima 255" \
	    $(TB_STAMP_SETTINGS) $(TB_STAMP_INPUTS)

$(COUNTERTEST_PLANT)/build.status: $(COUNTERTEST_PLANT)/inputs.stamp
	@mkdir -p $(COUNTERTEST_PLANT)
	@echo "tb: building the top-level testbench with every count maximum at 255"
	@sed "s/^\( *\)8'd9, 8'd255, 8'd255, 8'd255, 8'd6, 8'd55, 8'd8, 8'd55, 8'd6, 8'd55};/\18'd255, 8'd255, 8'd255, 8'd255, 8'd255, 8'd255, 8'd255, 8'd255, 8'd255, 8'd255};/" \
	    rtl/ks_regfile.sv > $(COUNTERTEST_PLANT)/ks_regfile.sv
	@sed 's|^rtl/ks_regfile.sv$$|$(COUNTERTEST_PLANT)/ks_regfile.sv|' flow/rtl.f > $(COUNTERTEST_PLANT)/rtl.f
	@if cmp -s rtl/ks_regfile.sv $(COUNTERTEST_PLANT)/ks_regfile.sv || cmp -s flow/rtl.f $(COUNTERTEST_PLANT)/rtl.f; \
	then echo "the count maxima or the register file line were not found" > $@; \
	elif $(MAKE) --no-print-directory $(TB_MODEL_LIBS) > $(COUNTERTEST_PLANT)/build.log 2>&1 && \
	    $(TB_VERILATOR) -GACTIVE_LINES=$(TB_ACTIVE_LINES) -Mdir $(COUNTERTEST_PLANT)/obj -CFLAGS "$(TB_TOP_CXX_FLAGS)" \
	      -f $(COUNTERTEST_PLANT)/rtl.f $(TB_TOP_SOURCES) $(abspath $(TB_MODEL_LIBS)) -o tb_top_sim \
	      >> $(COUNTERTEST_PLANT)/build.log 2>&1; \
	then echo ok > $@; else echo "does not build, see $(COUNTERTEST_PLANT)/build.log" > $@; fi
	@test "$$(cat $@)" = ok || rm -f $<

.PHONY: tb_port_full_negative
tb_port_full_negative: $(COUNTERTEST_PLANT)/build.status
	@mkdir -p $(BUILD)/results
	@rm -f $(BUILD)/results/tb_port_full_negative.result $(COUNTERTEST_PLANT)/port_full.result
	@if [ "$$(cat $<)" = ok ]; then \
	  echo "tb: scenario port_full with counts beyond their clamps" >&2; \
	  timeout $(TB_SCENARIO_TIMEOUT) $(COUNTERTEST_PLANT_SIM) --scenario port_full --result $(COUNTERTEST_PLANT)/port_full.result \
	    > $(COUNTERTEST_PLANT)/port_full.log 2>&1; \
	  if grep -q "^tb_port_full_no_overrun fail" $(COUNTERTEST_PLANT)/port_full.result 2>/dev/null; \
	  then echo "tb_port_full_no_overrun_negative pass counts beyond their clamps are rejected: $$(grep '^tb_port_full_no_overrun fail' $(COUNTERTEST_PLANT)/port_full.result | cut -d' ' -f3-)"; \
	  else echo "tb_port_full_no_overrun_negative fail counts beyond their clamps went unseen, see $(COUNTERTEST_PLANT)"; fi; \
	else echo "tb_port_full_no_overrun_negative fail planted testbench $$(cat $<)"; fi > $(BUILD)/results/tb_port_full_negative.result
	@cat $(BUILD)/results/tb_port_full_negative.result
