# Register, D-PHY limit and port status scenarios of the top-level testbench

REGTEST_SCENARIOS := register_file write_together dphy_limits port_counters embedded_off
REGTEST_SCENARIOS += i2c_repeated_start i2c_sr_writes i2c_bus_errors
REGTEST_TARGETS := $(addprefix tb_,$(REGTEST_SCENARIOS))

.PHONY: $(REGTEST_TARGETS)
TB_POOL_SCENARIOS += $(REGTEST_SCENARIOS)

# This file is read before tb.mk, whose scenario list is a plain assignment,
# so the coverage run takes these scenarios through its own variable.
tb-coverage: TB_SCENARIOS += $(REGTEST_SCENARIOS)

# Same run and result rules as the scenarios of tb.mk
$(REGTEST_TARGETS): tb_%: tb_top_build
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

# Unit-level tests of the register file in the control block
TEST_TARGETS += control_registers

.PHONY: control_registers
control_registers:
	@tb/control/run_registers.sh

# The scenario of writes across repeated starts once more, built with a copy
# of the I2C slave that commits the pending writes at every start. Its read
# after the repeated start must fail. The build waits for the testbench's own,
# which makes the model libraries it links. The copy is compiled without
# optimization. That build took 78 CPU seconds against 195 at the usual -Os,
# and the short scenario still runs in under a minute.
TEST_TARGETS += tb_i2c_planted

I2C_PLANT = $(TB_BUILD)/i2c_plant
I2C_PLANT_CHECK := tb_i2c_sr_writes_read_after_sr

.PHONY: tb_i2c_planted
tb_i2c_planted: tb_top_build
	@mkdir -p $(I2C_PLANT) $(BUILD)/results
	@echo "tb: i2c slave that commits at a repeated start"
	@rm -f $(BUILD)/results/$@.result $(I2C_PLANT)/planted.result
	@sed 's/reg_commit <= stop_seen && !rst_ref;/reg_commit <= (stop_seen || start_seen) \&\& !rst_ref;/' \
	  rtl/ks_i2c_slave.sv > $(I2C_PLANT)/ks_i2c_slave.sv
	@sed 's|^rtl/ks_i2c_slave.sv$$|$(I2C_PLANT)/ks_i2c_slave.sv|' flow/rtl.f > $(I2C_PLANT)/rtl.f
	@if [ "$$(grep -c 'reg_commit <= (stop_seen || start_seen)' $(I2C_PLANT)/ks_i2c_slave.sv)" != 1 ] \
	    || ! grep -qx '$(I2C_PLANT)/ks_i2c_slave.sv' $(I2C_PLANT)/rtl.f; then \
	  echo "tb_i2c_sr_commit_negative fail the fault could not be planted"; \
	elif ! $(TB_VERILATOR) -GACTIVE_LINES=$(TB_ACTIVE_LINES) -Mdir $(I2C_PLANT)/obj -CFLAGS "$(TB_TOP_CXX_FLAGS)" \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    -f $(I2C_PLANT)/rtl.f $(TB_TOP_SOURCES) $(abspath $(TB_MODEL_LIBS)) -o tb_top_sim \
	    > $(I2C_PLANT)/build.log 2>&1; then \
	  echo "tb_i2c_sr_commit_negative fail the planted copy does not build, see $(I2C_PLANT)/build.log"; \
	else \
	  echo "tb: scenario i2c_sr_writes with the planted fault" >&2; \
	  timeout $(TB_SCENARIO_TIMEOUT) $(I2C_PLANT)/obj/tb_top_sim --scenario i2c_sr_writes \
	    --result $(I2C_PLANT)/planted.result > $(I2C_PLANT)/run.log 2>&1; \
	  if grep -q '^$(I2C_PLANT_CHECK) fail' $(I2C_PLANT)/planted.result 2>/dev/null; then \
	    echo "tb_i2c_sr_commit_negative pass the planted fault fails $(I2C_PLANT_CHECK)" \
	      "and $$(grep -c ' fail' $(I2C_PLANT)/planted.result) of $$(grep -c . $(I2C_PLANT)/planted.result) checks"; \
	  else echo "tb_i2c_sr_commit_negative fail $(I2C_PLANT_CHECK) did not catch the planted fault, see $(I2C_PLANT)"; fi; \
	fi > $(BUILD)/results/$@.result
	@cat $(BUILD)/results/$@.result
