# Control: crossings, I2C slave, register file

CONTROL_BUILD := $(BUILD)/control

TEST_TARGETS += control_fifo

.PHONY: control_fifo
control_fifo:
	@tb/control/run_fifo.sh

TEST_TARGETS += control_block

.PHONY: control_block
control_block:
	@tb/control/run_control.sh

# ADC input check sets read over I2C against every code driven, with clips
# placed around each read strobe and a dec reset between two reads
TEST_TARGETS += control_adc_check

.PHONY: control_adc_check
control_adc_check:
	@tb/control/run_adc_check.sh

# Live timestamp reads across every carry and a dec reset, with the bench
# driving the dec-side counter of ks_control
TEST_TARGETS += control_timestamp

.PHONY: control_timestamp
control_timestamp:
	@tb/control/run_timestamp.sh

# Out-of-context timing: registers at 36 MHz, the FIFO at 180 MHz on both
# sides (135 MHz mem plus a third) in the field-store and line-tag shapes and
# the field-store write shape with the block RAM output register,
# and the whole control block with every clock a third above its rate. The
# block's log must fail against an unreachable target, and so must a copy cut
# before routing.
TEST_TARGETS += control_ooc

CONTROL_OOC := $(CONTROL_BUILD)/ooc
CONTROL_OOC_RESULT := $(BUILD)/results/control_ooc.result
CONTROL_PNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed 1
CONTROL_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

.PHONY: control_ooc
control_ooc:
	@mkdir -p $(CONTROL_OOC) $(BUILD)/results
	@rm -f $(CONTROL_OOC_RESULT) $(CONTROL_OOC)/*.json $(CONTROL_OOC)/*.log
	@echo "control: registers out of context"
	@yosys -q -l $(CONTROL_OOC)/registers_synth.log -p "read_slang rtl/ks_csi_pkg.sv rtl/ks_sync.sv \
	  rtl/ks_i2c_slave.sv rtl/ks_regfile.sv tb/control/ooc_registers.sv --top ooc_registers; \
	  synth_ecp5 -top ooc_registers -json $(CONTROL_OOC)/registers.json" > /dev/null 2>&1 || true
	@$(CONTROL_PNR) --json $(CONTROL_OOC)/registers.json --pre-pack tb/control/ooc_registers_clocks.py \
	  -l $(CONTROL_OOC)/registers_pnr.log > /dev/null 2>&1 || true
	@python3 tb/csi2/fmax_result.py $(CONTROL_OOC)/registers_pnr.log clk_ref 36 control_ooc_registers >> $(CONTROL_OOC_RESULT)
	@for shape in 64_9_0 29_3_0 64_9_1; do \
	  width=$${shape%%_*}; rest=$${shape#*_}; depth=$${rest%_*}; outreg=$${rest#*_}; \
	  echo "control: FIFO $$width x 2^$$depth, output register $$outreg, out of context"; \
	  yosys -q -l $(CONTROL_OOC)/fifo_$$shape\_synth.log -p "read_slang -v $(CONTROL_CELLS) rtl/ks_sync.sv \
	    rtl/ks_reset_bridge.sv rtl/ks_cdc_fifo.sv --top ks_cdc_fifo -G WIDTH=$$width -G DEPTH_LOG2=$$depth \
	    -G OUTPUT_REGISTER=$$outreg; \
	    synth_ecp5 -top ks_cdc_fifo -json $(CONTROL_OOC)/fifo_$$shape.json" > /dev/null 2>&1 || true; \
	  $(CONTROL_PNR) --json $(CONTROL_OOC)/fifo_$$shape.json --pre-pack tb/control/ooc_fifo_clocks.py \
	    -l $(CONTROL_OOC)/fifo_$$shape\_pnr.log > /dev/null 2>&1 || true; \
	  for clock in wr_clk rd_clk; do \
	    python3 tb/csi2/fmax_result.py $(CONTROL_OOC)/fifo_$$shape\_pnr.log $$clock 180 control_ooc_fifo_$$shape\_$$clock \
	      >> $(CONTROL_OOC_RESULT); \
	  done; \
	done
	@echo "control: whole control block out of context"
	@yosys -q -l $(CONTROL_OOC)/control_synth.log -p "read_slang rtl/ks_csi_pkg.sv rtl/ks_sync.sv \
	  rtl/ks_reset_bridge.sv rtl/ks_i2c_slave.sv rtl/ks_regfile.sv rtl/ks_cfg_sync.sv rtl/ks_stat_sync.sv \
	  rtl/ks_control.sv --top ks_control; synth_ecp5 -top ks_control -json $(CONTROL_OOC)/control.json" \
	  > /dev/null 2>&1 || true
	@$(CONTROL_PNR) --json $(CONTROL_OOC)/control.json --pre-pack tb/control/ooc_control_clocks.py \
	  -l $(CONTROL_OOC)/control_pnr.log > /dev/null 2>&1 || true
	@for target in clk_ref:36 clk_dec:108 clk_mem:180 clk_byte:99; do \
	  python3 tb/csi2/fmax_result.py $(CONTROL_OOC)/control_pnr.log $${target%:*} $${target#*:} \
	    control_ooc_block_$${target%:*} >> $(CONTROL_OOC_RESULT); \
	done
	@echo "control: block result with an unreachable target and with a log cut before routing"
	@if python3 tb/csi2/fmax_result.py $(CONTROL_OOC)/control_pnr.log clk_mem 1000 probe | grep -q "^probe fail"; \
	then echo "control_ooc_negative_target pass a 1000 MHz mem target is refused on the routed log"; \
	else echo "control_ooc_negative_target fail a 1000 MHz mem target passed"; fi >> $(CONTROL_OOC_RESULT)
	@sed '/Routing complete/,$$d' $(CONTROL_OOC)/control_pnr.log > $(CONTROL_OOC)/control_unrouted.log 2> /dev/null || true
	@if grep -q "Max frequency for clock *'clk_mem'" $(CONTROL_OOC)/control_unrouted.log \
	   && python3 tb/csi2/fmax_result.py $(CONTROL_OOC)/control_unrouted.log clk_mem 180 probe | grep -q "^probe fail"; \
	then echo "control_ooc_negative_unrouted pass a log cut before routing is refused although its placement estimate meets 180 MHz"; \
	else echo "control_ooc_negative_unrouted fail a log cut before routing passed, or held no placement estimate"; fi \
	  >> $(CONTROL_OOC_RESULT)
	@cat $(CONTROL_OOC_RESULT)
