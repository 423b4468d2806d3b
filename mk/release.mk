# Release runs of the top-level testbench

RELEASE_BUILD := $(BUILD)/release

# Inputs and settings of every Verilator build of the top-level testbench, for
# the stamps of the release builds
TB_STAMP_INPUTS = $(shell cat flow/rtl.f) flow/rtl.f $(TB_TOP_SOURCES) \
  $(sort $(wildcard tb/top/*.h tb/bfm/*.h tb/prims/*.v model/common/* model/system/* model/encoder/* \
  model/decode/* model/scenes/* model/tables/*))
TB_STAMP_SETTINGS = --setting "$(TB_VERILATOR) $(TB_TOP_CXX_FLAGS)" \
  --setting "$$(verilator --version) $$(g++ --version | head -1)"

# Full-size frames and the acceptance scenarios at full size, each built once.
# The full-size run starts beside the acceptance runs and has the same wall
# time limit, because a loaded machine slows them all alike (a limit of one
# hour stopped five frame periods at 157.0 ms). The testbench fragment is read
# after this one, so its names are expanded late.
RELEASE_LONG_TIMEOUT := 28800
RELEASE_FULL_BUILD := $(RELEASE_BUILD)/full
RELEASE_FULL_FRAMES := 5
RELEASE_FULL_SOURCES = $(filter-out %/tb_main.cpp,$(TB_TOP_SOURCES)) $(abspath tb/release/full_rates.cpp)

$(RELEASE_FULL_BUILD)/inputs.stamp: stamp-check
	@$(STAMP) $@ --stage "full-size build" --setting "ACTIVE_LINES=360" $(TB_STAMP_SETTINGS) $(TB_STAMP_INPUTS) \
	    tb/release/full_rates.cpp

# The build is redone only when its stamp changes. A failed build drops the
# stamp, so the next make tries again.
$(RELEASE_FULL_BUILD)/build.status: $(RELEASE_FULL_BUILD)/inputs.stamp
	@mkdir -p $(RELEASE_FULL_BUILD)
	@echo "release: building the full-size testbench"
	@if $(MAKE) --no-print-directory $(TB_MODEL_LIBS) > $(RELEASE_FULL_BUILD)/build.log 2>&1 && \
	    $(TB_VERILATOR) -GACTIVE_LINES=360 -Mdir $(RELEASE_FULL_BUILD)/obj -CFLAGS "$(TB_TOP_CXX_FLAGS)" \
	      -f flow/rtl.f $(RELEASE_FULL_SOURCES) $(abspath $(TB_MODEL_LIBS)) -o tb_full \
	      >> $(RELEASE_FULL_BUILD)/build.log 2>&1; \
	then echo ok > $@; else echo "does not build, see $(RELEASE_FULL_BUILD)/build.log" > $@; rm -f $<; fi

# Run the full-size frames, or record why they could not run
define release_full_run
	result=$(BUILD)/results/tb_full.result; log=$(RELEASE_FULL_BUILD)/full.log; \
	rm -f $$result; \
	if [ "$$(cat $(RELEASE_FULL_BUILD)/build.status 2>/dev/null)" = ok ]; then \
	  echo "release: full-size run of $(RELEASE_FULL_FRAMES) frames started"; \
	  timeout $(RELEASE_LONG_TIMEOUT) $(RELEASE_FULL_BUILD)/obj/tb_full --frames $(RELEASE_FULL_FRAMES) \
	    --result $$result > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then echo "tb_full fail exited with status $$status, see $$log" >> $$result; fi; \
	  test -s $$result || echo "tb_full fail no checks recorded" > $$result; \
	  echo "release: full-size run done, $$(grep -c ' fail' $$result) failing"; \
	else echo "tb_full fail $$(cat $(RELEASE_FULL_BUILD)/build.status 2>/dev/null)" > $$result; fi
endef

.PHONY: tb-full
tb-full: $(RELEASE_FULL_BUILD)/build.status
	@mkdir -p $(BUILD)/results
	@$(release_full_run)
	@cat $(BUILD)/results/tb_full.result

# Each acceptance run covers eight to eleven frame periods, at up to thirty
# minutes of wall time a frame period on a loaded machine.
RELEASE_ACCEPTANCE_BUILD := $(RELEASE_BUILD)/acceptance
RELEASE_ACCEPTANCE_SCENARIOS := bringup unplug failover failover_relock_450 failover_relock_1200 failover_drift
RELEASE_ACCEPTANCE_SCENARIOS += failover_vcmap failover_reset_dec failover_reset_sclk failover_relock_worst
RELEASE_ACCEPTANCE_SIM := $(RELEASE_ACCEPTANCE_BUILD)/obj/tb_acceptance
RELEASE_ACCEPTANCE_SOURCES = $(filter-out %/tb_main.cpp,$(TB_TOP_SOURCES)) $(abspath tb/release/acceptance.cpp)

$(RELEASE_ACCEPTANCE_BUILD)/inputs.stamp: stamp-check
	@$(STAMP) $@ --stage "acceptance build" --setting "ACTIVE_LINES=360 -j 4" $(TB_STAMP_SETTINGS) $(TB_STAMP_INPUTS) \
	    tb/release/acceptance.cpp tb/release/acceptance_12.cpp

$(RELEASE_ACCEPTANCE_BUILD)/build.status: $(RELEASE_ACCEPTANCE_BUILD)/inputs.stamp
	@mkdir -p $(RELEASE_ACCEPTANCE_BUILD)
	@echo "release: building the acceptance testbench"
	@if $(MAKE) --no-print-directory $(TB_MODEL_LIBS) > $(RELEASE_ACCEPTANCE_BUILD)/build.log 2>&1 && \
	    $(subst -j 8,-j 4,$(TB_VERILATOR)) -GACTIVE_LINES=360 -Mdir $(RELEASE_ACCEPTANCE_BUILD)/obj \
	      -CFLAGS "$(TB_TOP_CXX_FLAGS)" -f flow/rtl.f $(RELEASE_ACCEPTANCE_SOURCES) $(abspath $(TB_MODEL_LIBS)) \
	      -o tb_acceptance >> $(RELEASE_ACCEPTANCE_BUILD)/build.log 2>&1; \
	then echo ok > $@; else echo "does not build, see $(RELEASE_ACCEPTANCE_BUILD)/build.log" > $@; rm -f $<; fi

# The release starts the full-size run here, in the same group as the
# acceptance runs, and not as a target of its own
.PHONY: tb-acceptance
tb-acceptance: $(RELEASE_ACCEPTANCE_BUILD)/build.status $(RELEASE_FULL_BUILD)/build.status
	@mkdir -p $(BUILD)/results
	@rm -f $(patsubst %,$(BUILD)/results/tb_acceptance_%.result,$(RELEASE_ACCEPTANCE_SCENARIOS))
	@( $(release_full_run) ) & \
	if [ "$$(cat $<)" = ok ]; then \
	  for scenario in $(RELEASE_ACCEPTANCE_SCENARIOS); do \
	    ( result=$(BUILD)/results/tb_acceptance_$$scenario.result; \
	      echo "release: acceptance $$scenario started"; \
	      timeout $(RELEASE_LONG_TIMEOUT) $(RELEASE_ACCEPTANCE_SIM) --scenario $$scenario --result $$result \
	        > $(RELEASE_ACCEPTANCE_BUILD)/$$scenario.log 2>&1; status=$$?; \
	      log=$(RELEASE_ACCEPTANCE_BUILD)/$$scenario.log; \
	      if [ $$status -ne 0 ]; then echo "tb_acceptance_$$scenario fail exited with status $$status, see $$log" \
	        >> $$result; fi; \
	      test -s $$result || echo "tb_acceptance_$$scenario fail no checks recorded" > $$result; \
	      echo "release: acceptance $$scenario done, $$(grep -c ' fail' $$result) failing" ) & \
	  done; \
	else for scenario in $(RELEASE_ACCEPTANCE_SCENARIOS); do \
	  echo "tb_acceptance_$$scenario fail $$(cat $< 2>/dev/null)" \
	    > $(BUILD)/results/tb_acceptance_$$scenario.result; done; fi; \
	wait
	@cat $(patsubst %,$(BUILD)/results/tb_acceptance_%.result,$(RELEASE_ACCEPTANCE_SCENARIOS)) $(BUILD)/results/tb_full.result

RELEASE_TARGETS += tb-acceptance

# Four-state run of the whole top level in Icarus, with the prepare times of
# every lane at the pads. Two negative runs go beside it: a copy of the SDRAM
# controller without the reset of its state register must report an unknown,
# and copies of the package and register file with prepare and zero counts
# outside the D-PHY limits must fail all four prepare checks.
XCHECK_BUILD := $(RELEASE_BUILD)/xcheck
XCHECK_IVERILOG := iverilog -g2012 -y tb/prims -Y .v
XCHECK_PREPARE_CHECKS := tb_xcheck_hs_prepare tb_xcheck_hs_prepare_zero tb_xcheck_clk_prepare tb_xcheck_clk_prepare_zero

.PHONY: tb-xcheck
tb-xcheck:
	@mkdir -p $(XCHECK_BUILD)/counts $(BUILD)/results
	@rm -f $(BUILD)/results/tb_xcheck.result $(XCHECK_BUILD)/*.result $(XCHECK_BUILD)/counts/*.result

	@# plant the SDRAM controller without its state reset
	@sed '0,/state <= S_WAIT;/{//d}' rtl/ks_sdram_ctrl.sv > $(XCHECK_BUILD)/ks_sdram_ctrl.sv

	@# plant counts outside the limits and open the clamps
	@sed -e "s/T_HS_PREPARE_DEFAULT  = 8'd5;/T_HS_PREPARE_DEFAULT  = 8'd8;/" \
	    -e "s/T_HS_ZERO_DEFAULT     = 8'd11;/T_HS_ZERO_DEFAULT     = 8'd3;/" \
	    -e "s/T_CLK_PREPARE_DEFAULT = 8'd5;/T_CLK_PREPARE_DEFAULT = 8'd2;/" \
	    -e "s/T_CLK_ZERO_DEFAULT    = 8'd23;/T_CLK_ZERO_DEFAULT    = 8'd15;/" \
	    rtl/ks_csi_pkg.sv > $(XCHECK_BUILD)/counts/ks_csi_pkg.sv
	@sed -e "/COUNT_MIN = {/{n;s/8'd[0-9]*/8'd1/g}" -e "/COUNT_MAX = {/{n;s/8'd[0-9]*/8'd255/g}" \
	    rtl/ks_regfile.sv > $(XCHECK_BUILD)/counts/ks_regfile.sv

	@echo "release: four-state run of kingsnake_top, its prepare times and the two negative runs"
	@( if $(XCHECK_IVERILOG) -o $(XCHECK_BUILD)/x.vvp tb/xcheck/tb_xcheck.sv $$(cat flow/rtl.f) > $(XCHECK_BUILD)/x.log 2>&1; \
	   then timeout 2400 vvp -n $(XCHECK_BUILD)/x.vvp +prepare_result=$(XCHECK_BUILD)/prepare.result \
	     >> $(XCHECK_BUILD)/x.log 2>&1; fi; echo "release: four-state run done" ) & \
	( if ! cmp -s rtl/ks_sdram_ctrl.sv $(XCHECK_BUILD)/ks_sdram_ctrl.sv \
	     && $(XCHECK_IVERILOG) -o $(XCHECK_BUILD)/xn.vvp tb/xcheck/tb_xcheck.sv \
	       $$(sed 's|rtl/ks_sdram_ctrl.sv|$(XCHECK_BUILD)/ks_sdram_ctrl.sv|' flow/rtl.f) > $(XCHECK_BUILD)/xn.log 2>&1; \
	   then timeout 1200 vvp -n $(XCHECK_BUILD)/xn.vvp +no_lanes >> $(XCHECK_BUILD)/xn.log 2>&1; fi; \
	   echo "release: run without the SDRAM controller state reset done" ) & \
	( if [ "$$(diff rtl/ks_csi_pkg.sv $(XCHECK_BUILD)/counts/ks_csi_pkg.sv | grep -c '^>')" = 4 ] \
	     && [ "$$(diff rtl/ks_regfile.sv $(XCHECK_BUILD)/counts/ks_regfile.sv | grep -c '^>')" = 2 ] \
	     && $(XCHECK_IVERILOG) -o $(XCHECK_BUILD)/counts/x.vvp tb/xcheck/tb_xcheck.sv \
	       $$(sed -e 's|rtl/ks_csi_pkg.sv|$(XCHECK_BUILD)/counts/ks_csi_pkg.sv|' \
	              -e 's|rtl/ks_regfile.sv|$(XCHECK_BUILD)/counts/ks_regfile.sv|' flow/rtl.f) > $(XCHECK_BUILD)/counts/x.log 2>&1; \
	   then timeout 2400 vvp -n $(XCHECK_BUILD)/counts/x.vvp +prepare_result=$(XCHECK_BUILD)/counts/prepare.result \
	     >> $(XCHECK_BUILD)/counts/x.log 2>&1; fi; echo "release: run with the planted counts done" ) & \
	wait

	@# collect the unknowns, the prepare checks and both negatives
	@if grep -q "tb_xcheck: [1-9][0-9]* checks, 0 failed" $(XCHECK_BUILD)/x.log; \
	then echo "tb_xcheck pass $$(grep -o '[0-9]* checks' $(XCHECK_BUILD)/x.log), no unknown after reset"; \
	else echo "tb_xcheck fail $$(grep -o '[0-9]* checks, [0-9]* failed' $(XCHECK_BUILD)/x.log), see $(XCHECK_BUILD)/x.log"; \
	fi > $(BUILD)/results/tb_xcheck.result
	@for check in $(XCHECK_PREPARE_CHECKS); do \
	  grep "^$$check " $(XCHECK_BUILD)/prepare.result 2>/dev/null \
	    || echo "$$check fail no prepare result, see $(XCHECK_BUILD)/x.log"; \
	done >> $(BUILD)/results/tb_xcheck.result
	@if grep -q "tb_xcheck: [0-9]* checks, [1-9][0-9]* failed" $(XCHECK_BUILD)/xn.log 2>/dev/null; \
	then echo "tb_xcheck_negative pass $$(grep -m1 -o 'unknown SDRAM controller state at .*' $(XCHECK_BUILD)/xn.log)"; \
	else echo "tb_xcheck_negative fail a state register without reset went unseen, see $(XCHECK_BUILD)/xn.log"; \
	fi >> $(BUILD)/results/tb_xcheck.result
	@caught=0; for check in $(XCHECK_PREPARE_CHECKS); do \
	  grep "^$$check fail" $(XCHECK_BUILD)/counts/prepare.result 2>/dev/null | grep -qv "not every lane measured" \
	    && caught=$$((caught + 1)); \
	done; \
	if [ $$caught = 4 ]; \
	then echo "tb_xcheck_prepare_negative pass HS prepare 8, HS zero 3, clock prepare 2 and clock zero 15 fail all four prepare checks, $$(grep -o 'T_HS-PREPARE at the data lane pads [^,]*' $(XCHECK_BUILD)/counts/prepare.result)"; \
	else echo "tb_xcheck_prepare_negative fail $$caught of 4 prepare checks caught the planted counts, see $(XCHECK_BUILD)/counts"; \
	fi >> $(BUILD)/results/tb_xcheck.result
	@cat $(BUILD)/results/tb_xcheck.result

RELEASE_TARGETS += tb-xcheck

# Murphi models with their planted faults. make model leaves its lines in the
# field store folder, so they are copied to the results here.
RELEASE_MODEL_RESULT := $(BUILD)/results/model.result

.PHONY: release-model
release-model:
	@mkdir -p $(RELEASE_BUILD) $(BUILD)/results
	@rm -f $(RELEASE_MODEL_RESULT) $(FS_BUILD)/model/model.result
	@echo "release: Murphi models"
	@$(MAKE) --no-print-directory model > $(RELEASE_BUILD)/model.log 2>&1; status=$$?; \
	if test -s $(FS_BUILD)/model/model.result; then cp $(FS_BUILD)/model/model.result $(RELEASE_MODEL_RESULT); \
	else echo "model fail no result lines from make model, see $(RELEASE_BUILD)/model.log" > $(RELEASE_MODEL_RESULT); fi; \
	if [ $$status -ne 0 ]; then echo "model fail make model exited with status $$status, see $(RELEASE_BUILD)/model.log" \
	  >> $(RELEASE_MODEL_RESULT); fi
	@cat $(RELEASE_MODEL_RESULT)

RELEASE_TARGETS += release-model

# A stage behind a content stamp must stay put when its input is only touched
# and be redone when one byte changes, and the same stage behind its input's
# date must be seen redoing on a touch
STAMP_TEST := $(RELEASE_BUILD)/stamp_test

.PHONY: stamp-selftest
stamp-selftest:
	@rm -rf $(STAMP_TEST) && mkdir -p $(STAMP_TEST)/content $(STAMP_TEST)/date $(BUILD)/results
	@echo "release: stamp self-test"
	@printf 'stage.out: stage.stamp\n\t@echo run >> runs; cp input $$@\nstage.stamp: check\n\t@python3 $(CURDIR)/scripts/stamp.py $$@ input\n.PHONY: check\ncheck:\n' \
	  > $(STAMP_TEST)/content/Makefile
	@printf 'stage.out: input\n\t@echo run >> runs; cp input $$@\n' > $(STAMP_TEST)/date/Makefile
	@for kind in content date; do \
	  ( cd $(STAMP_TEST)/$$kind && echo stage input > input && $(MAKE) -s --no-print-directory stage.out && \
	    echo "$$(wc -l < runs)" > counts && sleep 1 && touch input Makefile && \
	    $(MAKE) -s --no-print-directory stage.out && echo "$$(wc -l < runs)" >> counts && \
	    echo stage inpuT > input && $(MAKE) -s --no-print-directory stage.out && echo "$$(wc -l < runs)" >> counts ) \
	    > $(STAMP_TEST)/$$kind.log 2>&1; \
	done
	@content=$$(cat $(STAMP_TEST)/content/counts 2>/dev/null | paste -sd' '); \
	date=$$(cat $(STAMP_TEST)/date/counts 2>/dev/null | paste -sd' '); \
	if [ "$$content" = "1 1 2" ] && [ "$$date" = "1 2 3" ]; \
	then echo "stamp-selftest pass a touched input left the stamped stage alone and one changed byte redid it (runs $$content), the date rule redid it on the touch (runs $$date)"; \
	else echo "stamp-selftest fail runs after build, touch and change: stamped $$content, by date $$date, see $(STAMP_TEST)"; fi \
	  > $(BUILD)/results/stamp_selftest.result
	@cat $(BUILD)/results/stamp_selftest.result

RELEASE_TARGETS += stamp-selftest
