# Cameras outside the line-lock range at full size

# One build, four runs side by side. A run covers six frame periods after the
# channels are enabled.
OFF_RANGE_BUILD := $(BUILD)/release/off_range
OFF_RANGE_SCENARIOS := minus_1500ppm plus_3000ppm minus_3000ppm sync_drop
OFF_RANGE_TIMEOUT := 10800
OFF_RANGE_SIM := $(OFF_RANGE_BUILD)/obj/tb_off_range
OFF_RANGE_SOURCES = $(filter-out %/tb_main.cpp,$(TB_TOP_SOURCES)) $(abspath tb/release/off_range.cpp)

$(OFF_RANGE_BUILD)/inputs.stamp: stamp-check
	@$(STAMP) $@ --stage "off-range build" --setting "ACTIVE_LINES=360 -j 4" $(TB_STAMP_SETTINGS) $(TB_STAMP_INPUTS) \
	    tb/release/off_range.cpp

$(OFF_RANGE_BUILD)/build.status: $(OFF_RANGE_BUILD)/inputs.stamp
	@mkdir -p $(OFF_RANGE_BUILD)
	@echo "release: building the off-range testbench"
	@if $(MAKE) --no-print-directory $(TB_MODEL_LIBS) > $(OFF_RANGE_BUILD)/build.log 2>&1 && \
	    $(subst -j 8,-j 4,$(TB_VERILATOR)) -GACTIVE_LINES=360 -Mdir $(OFF_RANGE_BUILD)/obj \
	      -CFLAGS "$(TB_TOP_CXX_FLAGS)" -f flow/rtl.f $(OFF_RANGE_SOURCES) $(abspath $(TB_MODEL_LIBS)) \
	      -o tb_off_range >> $(OFF_RANGE_BUILD)/build.log 2>&1; \
	then echo ok > $@; else echo "does not build, see $(OFF_RANGE_BUILD)/build.log" > $@; rm -f $<; fi

.PHONY: tb-off-range
tb-off-range: $(OFF_RANGE_BUILD)/build.status
	@mkdir -p $(BUILD)/results
	@rm -f $(patsubst %,$(BUILD)/results/tb_off_range_%.result,$(OFF_RANGE_SCENARIOS))
	@if [ "$$(cat $<)" = ok ]; then \
	  for scenario in $(OFF_RANGE_SCENARIOS); do \
	    ( result=$(BUILD)/results/tb_off_range_$$scenario.result; \
	      log=$(OFF_RANGE_BUILD)/$$scenario.log; \
	      echo "release: off-range $$scenario started"; \
	      timeout $(OFF_RANGE_TIMEOUT) $(OFF_RANGE_SIM) --scenario $$scenario --result $$result > $$log 2>&1; \
	      status=$$?; \
	      if [ $$status -ne 0 ]; then echo "tb_off_range_$$scenario fail exited with status $$status, see $$log" \
	        >> $$result; fi; \
	      test -s $$result || echo "tb_off_range_$$scenario fail no checks recorded" > $$result; \
	      echo "release: off-range $$scenario done, $$(grep -c ' fail' $$result) failing" ) & \
	  done; wait; \
	else for scenario in $(OFF_RANGE_SCENARIOS); do \
	  echo "tb_off_range_$$scenario fail $$(cat $< 2>/dev/null)" \
	    > $(BUILD)/results/tb_off_range_$$scenario.result; done; fi
	@cat $(patsubst %,$(BUILD)/results/tb_off_range_%.result,$(OFF_RANGE_SCENARIOS))

RELEASE_TARGETS += tb-off-range
