# CSI-2 output: scheduler, ports, gearbox and I/O cells

CSI2 := $(BUILD)/csi2
CSI2_RESULTS := $(BUILD)/results
CSI2_YOSYS_LIB := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

CSI2_RTL := rtl/ks_csi_pkg.sv rtl/ks_sync.sv rtl/ks_reset_bridge.sv rtl/ks_csi_packetizer.sv \
	rtl/ks_csi_sequencer.sv rtl/ks_csi_gearbox.sv rtl/ks_port_balance.sv rtl/ks_port_sched.sv
CSI2_PORT_RTL := $(CSI2_RTL) rtl/ks_csi_phy.sv rtl/ks_csi_port.sv
CSI2_PRIMS := tb/prims/ODDRX2F.v tb/prims/OBZ.v tb/prims/CLKDIVF.v
CSI2_LINT := verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY

.PHONY: csi2-lint csi2-smoke csi2-ooc csi2-io csi2-centre
TEST_TARGETS += csi2-lint csi2-smoke csi2-ooc csi2-io csi2-centre

# Lint every unit, then prove the lint fails on a planted unused signal. The
# port lint allows rst_sclk to reach both synchronous flip-flops and the
# asynchronous reset of the ODDRX2F model.
csi2-lint:
	@mkdir -p $(CSI2) $(CSI2_RESULTS)
	@echo "csi2: lint"
	@rm -f $(CSI2_RESULTS)/csi2_lint.result
	@for top in ks_port_sched ks_csi_packetizer ks_csi_sequencer ks_csi_gearbox; do \
	  if $(CSI2_LINT) $(CSI2_RTL) --top-module $$top > $(CSI2)/lint_$$top.log 2>&1; \
	  then echo "csi2-lint-$$top pass verilator -Wall clean"; \
	  else echo "csi2-lint-$$top fail $$(grep -m1 '%' $(CSI2)/lint_$$top.log)"; fi >> $(CSI2_RESULTS)/csi2_lint.result; \
	done
	@if $(CSI2_LINT) -Wno-SYNCASYNCNET --timescale 1ns/1ps $(CSI2_PORT_RTL) $(CSI2_PRIMS) --top-module ks_csi_port > $(CSI2)/lint_ks_csi_port.log 2>&1; \
	then echo "csi2-lint-ks_csi_port pass verilator -Wall clean with the primitive models"; \
	else echo "csi2-lint-ks_csi_port fail $$(grep -m1 '%' $(CSI2)/lint_ks_csi_port.log)"; fi >> $(CSI2_RESULTS)/csi2_lint.result
	@if iverilog -g2012 -o $(CSI2)/icarus.vvp $(CSI2_PORT_RTL) $(CSI2_PRIMS) > $(CSI2)/icarus.log 2>&1; \
	then echo "csi2-icarus pass compiles in iverilog -g2012"; \
	else echo "csi2-icarus fail $$(grep -m1 error $(CSI2)/icarus.log)"; fi >> $(CSI2_RESULTS)/csi2_lint.result
	@sed '/^endmodule/i logic spare;' rtl/ks_csi_packetizer.sv > $(CSI2)/planted_packetizer.sv
	@if $(CSI2_LINT) rtl/ks_csi_pkg.sv $(CSI2)/planted_packetizer.sv --top-module ks_csi_packetizer > $(CSI2)/lint_planted.log 2>&1; \
	then echo "csi2-lint-negative fail a planted unused signal passed"; \
	else echo "csi2-lint-negative pass a planted unused signal is reported"; fi >> $(CSI2_RESULTS)/csi2_lint.result
	@cat $(CSI2_RESULTS)/csi2_lint.result

# Two ports and the scheduler in Verilator, then the same run with a flipped
# lane bit, which the CRC check must catch, and with each planted fault below,
# which the check after its colon must catch ("rtl-check" asks for an error
# of a simulation check in the RTL). The planted runs raise the error limit,
# so that such a check does not stop a run before the named check is made.
CSI2_PLANTS := link-wait:csi2-smoke-link-reset phase-even:csi2-smoke-decimation \
	enable-drop:csi2-smoke-channel-enable init-runs-on:csi2-smoke-enable-during-entry \
	zero-aborts:csi2-smoke-enable-during-entry link-late:rtl-check

csi2-smoke:
	@mkdir -p $(CSI2) $(CSI2_RESULTS)
	@rm -f $(CSI2_RESULTS)/csi2_smoke.result $(CSI2)/smoke_negative.result
	@echo "csi2: building the smoke test"
	@if verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -MAKEFLAGS OPT_FAST=-O2 -j 4 --top-module csi2_smoke_tb -Mdir $(CSI2)/smoke -o csi2_smoke \
	    $(CSI2_PORT_RTL) $(CSI2_PRIMS) tb/csi2/csi2_centre_check.sv tb/csi2/csi2_smoke_rx.sv tb/csi2/csi2_smoke_tb.sv \
	    > $(CSI2)/smoke_build.log 2>&1; then \
	  echo "csi2: running the smoke test"; \
	  timeout 300 $(CSI2)/smoke/csi2_smoke +result=$(CSI2_RESULTS)/csi2_smoke.result > $(CSI2)/smoke.log 2>&1 \
	    || echo "csi2-smoke fail exited with status $$?, see $(CSI2)/smoke.log" >> $(CSI2_RESULTS)/csi2_smoke.result; \
	  echo "csi2: running the smoke test with a flipped bit"; \
	  timeout 300 $(CSI2)/smoke/csi2_smoke +negative +result=$(CSI2)/smoke_negative.result > $(CSI2)/smoke_negative.log 2>&1; \
	  if grep -q "csi2-smoke-crc fail" $(CSI2)/smoke_negative.result 2>/dev/null; \
	  then echo "csi2-smoke-negative pass a flipped payload bit fails the CRC check"; \
	  else echo "csi2-smoke-negative fail a flipped payload bit went through"; fi >> $(CSI2_RESULTS)/csi2_smoke.result; \
	else echo "csi2-smoke fail does not build, see $(CSI2)/smoke_build.log" > $(CSI2_RESULTS)/csi2_smoke.result; fi
	@echo "csi2: building and running the smoke test with planted faults"
	@mkdir -p $(CSI2)/plant
	@for entry in $(CSI2_PLANTS); do \
	  plant=$${entry%%:*}; dir=$(CSI2)/plant/$$plant; rm -rf $$dir; \
	  ( if python3 tb/csi2/plant_fault.py $$plant $$dir $(CSI2_PORT_RTL) > $$dir.log 2>&1 \
	      && verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	         -MAKEFLAGS OPT_FAST=-O2 -j 2 --top-module csi2_smoke_tb -Mdir $$dir/obj -o csi2_smoke \
	         $$(cat $$dir/sources) $(CSI2_PRIMS) tb/csi2/csi2_centre_check.sv tb/csi2/csi2_smoke_rx.sv tb/csi2/csi2_smoke_tb.sv \
	         > $$dir/build.log 2>&1; \
	    then timeout 300 $$dir/obj/csi2_smoke +verilator+error+limit+1000 +result=$$dir/smoke.result \
	      > $$dir/smoke.log 2>&1; fi ) & \
	done; wait
	@for entry in $(CSI2_PLANTS); do \
	  plant=$${entry%%:*}; check=$${entry#*:}; dir=$(CSI2)/plant/$$plant; \
	  if [ $$check = rtl-check ] && grep -q "%Error: .*still open two cycles" $$dir/smoke.log 2>/dev/null; \
	  then echo "csi2-smoke-plant-$$plant pass a planted $$(cat $$dir/description) is reported: $$(grep -m1 -o 'frame of channel.*' $$dir/smoke.log)"; \
	  elif grep -q "^$$check fail" $$dir/smoke.result 2>/dev/null; \
	  then echo "csi2-smoke-plant-$$plant pass a planted $$(cat $$dir/description) fails $$check"; \
	  else echo "csi2-smoke-plant-$$plant fail $$check did not catch the plant, see $$dir"; fi \
	    >> $(CSI2_RESULTS)/csi2_smoke.result; \
	done
	@test -s $(CSI2_RESULTS)/csi2_smoke.result || echo "csi2-smoke fail no checks recorded" >> $(CSI2_RESULTS)/csi2_smoke.result
	@cat $(CSI2_RESULTS)/csi2_smoke.result

# Byte and sclk logic of both ports out of context, a third above the clock
# rates. The I/O cells need pins, so they are left out here. The same log must
# fail against an unreachable target, and so must a copy cut before routing.
csi2-ooc:
	@mkdir -p $(CSI2)/ooc $(CSI2_RESULTS)
	@rm -f $(CSI2_RESULTS)/csi2_ooc.result $(CSI2)/ooc/ooc.json $(CSI2)/ooc/pnr.log
	@echo "csi2: out-of-context synthesis"
	@yosys -q -l $(CSI2)/ooc/synth.log -p "read_slang $(CSI2_RTL) tb/csi2/csi2_ooc_top.sv; \
	  synth_ecp5 -top csi2_ooc_top -json $(CSI2)/ooc/ooc.json" > /dev/null 2>&1 || true
	@echo "csi2: out-of-context place and route"
	@nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(CSI2)/ooc/ooc.json --out-of-context \
	  --pre-pack tb/csi2/csi2_ooc_clocks.py --seed 1 -l $(CSI2)/ooc/pnr.log > /dev/null 2>&1 || true
	@python3 tb/csi2/fmax_result.py $(CSI2)/ooc/pnr.log clk_byte 99 csi2-ooc-byte >> $(CSI2_RESULTS)/csi2_ooc.result
	@python3 tb/csi2/fmax_result.py $(CSI2)/ooc/pnr.log sclk 198 csi2-ooc-sclk >> $(CSI2_RESULTS)/csi2_ooc.result
	@echo "csi2: out-of-context result with an unreachable target and with a log cut before routing"
	@if python3 tb/csi2/fmax_result.py $(CSI2)/ooc/pnr.log clk_byte 1000 probe | grep -q "^probe fail"; \
	then echo "csi2-ooc-negative-target pass a 1000 MHz byte target is refused on the routed log"; \
	else echo "csi2-ooc-negative-target fail a 1000 MHz byte target passed"; fi >> $(CSI2_RESULTS)/csi2_ooc.result
	@sed '/Routing complete/,$$d' $(CSI2)/ooc/pnr.log > $(CSI2)/ooc/pnr_unrouted.log 2> /dev/null || true
	@if grep -q "Max frequency for clock *'clk_byte'" $(CSI2)/ooc/pnr_unrouted.log \
	   && python3 tb/csi2/fmax_result.py $(CSI2)/ooc/pnr_unrouted.log clk_byte 99 probe | grep -q "^probe fail"; \
	then echo "csi2-ooc-negative-unrouted pass a log cut before routing is refused although its placement estimate meets 99 MHz"; \
	else echo "csi2-ooc-negative-unrouted fail a log cut before routing passed, or held no placement estimate"; fi \
	  >> $(CSI2_RESULTS)/csi2_ooc.result
	@cat $(CSI2_RESULTS)/csi2_ooc.result

# Both ports' I/O cells on the board pins; read the pin settings back from
# the routed configuration. OBZ is taken from its model as a black box.
csi2-io:
	@mkdir -p $(CSI2)/io $(CSI2_RESULTS)
	@rm -f $(CSI2_RESULTS)/csi2_io.result $(CSI2)/io/io.json $(CSI2)/io/io.config $(CSI2)/io/io.bit
	@echo "csi2: I/O cell synthesis"
	@yosys -q -l $(CSI2)/io/synth.log -p "read_slang -v $(CSI2_YOSYS_LIB) -v tb/prims/OBZ.v \
	  --blackboxed-module OBZ --empty-blackboxes rtl/ks_eclk_start.sv rtl/ks_csi_phy.sv tb/csi2/csi2_io_top.sv; \
	  synth_ecp5 -top csi2_io_top -json $(CSI2)/io/io.json" > /dev/null 2>&1 || true
	@echo "csi2: I/O cell place and route on constraints/kingsnake.lpf"
	@nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(CSI2)/io/io.json \
	  --lpf constraints/kingsnake.lpf --textcfg $(CSI2)/io/io.config --seed 1 \
	  -l $(CSI2)/io/pnr.log > /dev/null 2>&1 || true
	@if python3 tb/csi2/check_io_config.py $(CSI2)/io/io.config constraints/kingsnake.lpf --clock-lane own-eclk \
	    > $(CSI2)/io/check.log 2>&1; \
	then echo "csi2-io-pins pass $$(head -1 $(CSI2)/io/check.log)"; \
	else echo "csi2-io-pins fail $$(sed -n 2p $(CSI2)/io/check.log)"; fi >> $(CSI2_RESULTS)/csi2_io.result
	@if python3 tb/csi2/check_io_config.py $(CSI2)/io/io.config constraints/kingsnake.lpf --clock-lane same-eclk \
	    > $(CSI2)/io/check_negative.log 2>&1; \
	then echo "csi2-io-negative fail a clock lane on the data lanes' edge clock was accepted"; \
	else echo "csi2-io-negative pass a clock lane expected on the data lanes' edge clock is reported"; fi >> $(CSI2_RESULTS)/csi2_io.result
	@if ecppack $(CSI2)/io/io.config $(CSI2)/io/io.bit > $(CSI2)/io/pack.log 2>&1; \
	then echo "csi2-io-pack pass the I/O cells pack into a bitstream"; \
	else echo "csi2-io-pack fail $$(tail -1 $(CSI2)/io/pack.log)"; fi >> $(CSI2_RESULTS)/csi2_io.result
	@cat $(CSI2_RESULTS)/csi2_io.result

# Clock lane centring with the PLL, edge clock and divider models, port A
# started on the wrong divider phase; then the same bench on a copy of
# ks_clocks with each planted fault below, which the check after its colon
# must catch
CSI2_CENTRE_SOURCES := tb/csi2/csi2_centre_tb.sv tb/csi2/csi2_centre_check.sv rtl/ks_eclk_start.sv rtl/ks_csi_phy.sv
CSI2_CENTRE_PLANTS := phase-zero:csi2-centre-a slip-off:csi2-centre-lag-a

csi2-centre:
	@mkdir -p $(CSI2)/centre $(CSI2_RESULTS)
	@rm -f $(CSI2_RESULTS)/csi2_centre.result $(CSI2)/centre/*.result
	@echo "csi2: clock lane centring bench"
	@if iverilog -g2012 -y tb/prims -o $(CSI2)/centre/centre.vvp $(CSI2_CENTRE_SOURCES) rtl/ks_clocks.sv \
	    > $(CSI2)/centre/build.log 2>&1; then \
	  timeout 300 vvp -n $(CSI2)/centre/centre.vvp +result=$(CSI2)/centre/centre.result > $(CSI2)/centre/run.log 2>&1 \
	    || echo "csi2-centre fail exited with status $$?, see $(CSI2)/centre/run.log" >> $(CSI2)/centre/centre.result; \
	  test "$$(grep -c ' pass \| fail ' $(CSI2)/centre/centre.result)" -ge 7 \
	    || echo "csi2-centre fail fewer than the bench's 7 checks recorded" >> $(CSI2)/centre/centre.result; \
	  cat $(CSI2)/centre/centre.result >> $(CSI2_RESULTS)/csi2_centre.result; \
	else echo "csi2-centre fail does not build, see $(CSI2)/centre/build.log" >> $(CSI2_RESULTS)/csi2_centre.result; fi
	@for entry in $(CSI2_CENTRE_PLANTS); do \
	  plant=$${entry%%:*}; check=$${entry#*:}; dir=$(CSI2)/centre/$$plant; mkdir -p $$dir; \
	  echo "csi2: centring bench with the planted fault $$plant"; \
	  case $$plant in \
	    phase-zero) sed 's/\.CLKOS_FPHASE(4)/.CLKOS_FPHASE(0)/' rtl/ks_clocks.sv > $$dir/ks_clocks.sv ;; \
	    slip-off) sed "s/\.ALIGNWD(slip_a)/.ALIGNWD(1'b0)/" rtl/ks_clocks.sv > $$dir/ks_clocks.sv ;; \
	  esac; \
	  if cmp -s rtl/ks_clocks.sv $$dir/ks_clocks.sv; \
	  then echo "csi2-centre-plant-$$plant fail the plant did not change ks_clocks"; \
	  elif iverilog -g2012 -y tb/prims -o $$dir/centre.vvp $(CSI2_CENTRE_SOURCES) $$dir/ks_clocks.sv > $$dir/build.log 2>&1 \
	    && timeout 300 vvp -n $$dir/centre.vvp +result=$$dir/centre.result > $$dir/run.log 2>&1 \
	    && grep -q "^$$check fail" $$dir/centre.result; \
	  then echo "csi2-centre-plant-$$plant pass the planted fault fails $$check"; \
	  else echo "csi2-centre-plant-$$plant fail $$check did not catch the plant, see $$dir"; fi \
	    >> $(CSI2_RESULTS)/csi2_centre.result; \
	done
	@test -s $(CSI2_RESULTS)/csi2_centre.result || echo "csi2-centre fail no checks recorded" >> $(CSI2_RESULTS)/csi2_centre.result
	@cat $(CSI2_RESULTS)/csi2_centre.result
