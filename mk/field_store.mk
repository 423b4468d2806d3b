# Field store: Murphi models, unit test, out-of-context timing

FS_BUILD := $(BUILD)/field_store

.PHONY: fs_model
fs_model:
	@mkdir -p $(FS_BUILD)/model
	@command -v rumur >/dev/null || (echo "fs_model: installing rumur"; apt-get update -qq >/dev/null; \
	    apt-get install -y -qq rumur >/dev/null) || echo "fs_model: rumur could not be installed"
	@python3 model/murphi/run_models.py $(FS_BUILD)/model

MODEL_TARGETS += fs_model

# Unit testbench with a simple SDRAM model, and a copy whose model returns
# read words a cycle early, which must fail
FS_SOURCES := rtl/ks_field_store.sv rtl/ks_sdram_ctrl.sv rtl/ks_sdram_test.sv rtl/ks_cdc_fifo.sv \
              rtl/ks_reset_bridge.sv rtl/ks_sync.sv
FS_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                --timescale 1ns/1ps -O2 --top-module tb_field_store

.PHONY: fs_unit fs_unit_negative
fs_unit:
	@mkdir -p $(FS_BUILD)/unit $(BUILD)/results
	@echo "fs_unit: building"
	@if $(FS_VERILATOR) -Mdir $(FS_BUILD)/unit/obj tb/field_store/tb_field_store.sv $(FS_SOURCES) \
	      > $(FS_BUILD)/unit/build.log 2>&1 \
	   && timeout 600 $(FS_BUILD)/unit/obj/Vtb_field_store > $(FS_BUILD)/unit/run.log 2>&1 \
	   && grep -q "tb_field_store: [1-9][0-9]* checks, 0 failed" $(FS_BUILD)/unit/run.log; \
	then echo "fs-unit pass $$(grep -o '[0-9]* checks' $(FS_BUILD)/unit/run.log), $$(grep -o 'widest refresh gap [0-9]* cycles' $(FS_BUILD)/unit/run.log)"; \
	else echo "fs-unit fail see $(FS_BUILD)/unit/run.log"; fi > $(BUILD)/results/fs_unit.result
	@cat $(BUILD)/results/fs_unit.result

fs_unit_negative:
	@mkdir -p $(FS_BUILD)/negative $(BUILD)/results
	@echo "fs_unit_negative: building with read words a cycle early"
	@$(FS_VERILATOR) -DMODEL_CAPTURE=4 -Mdir $(FS_BUILD)/negative/obj tb/field_store/tb_field_store.sv \
	    $(FS_SOURCES) > $(FS_BUILD)/negative/build.log 2>&1; \
	timeout 600 $(FS_BUILD)/negative/obj/Vtb_field_store > $(FS_BUILD)/negative/run.log 2>&1; \
	if grep -q "tb_field_store: [0-9]* checks, [1-9][0-9]* failed" $(FS_BUILD)/negative/run.log; \
	then echo "fs-unit-negative pass early read words caught: $$(grep -o '[0-9]* failed' $(FS_BUILD)/negative/run.log)"; \
	else echo "fs-unit-negative fail early read words not caught"; fi > $(BUILD)/results/fs_unit_negative.result
	@cat $(BUILD)/results/fs_unit_negative.result

TEST_TARGETS += fs_unit fs_unit_negative

# Out-of-context place and route at a third above the real rates, four seeds.
# The write FIFOs instantiate PDPW16KD, so the primitive library is read too.
FS_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

.PHONY: fs_ooc
fs_ooc:
	@mkdir -p $(FS_BUILD)/ooc $(BUILD)/results
	@echo "fs_ooc: synthesis"
	@yosys -q -l $(FS_BUILD)/ooc/synth.log -p "read_slang -v $(FS_CELLS) $(FS_SOURCES) --top ks_field_store; \
	  synth_ecp5 -top ks_field_store -json $(FS_BUILD)/ooc/ooc.json" > /dev/null 2>&1 || true
	@rm -f $(BUILD)/results/fs_ooc.result
	@for seed in 1 2 3 4; do \
	  echo "fs_ooc: place and route, seed $$seed"; \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(FS_BUILD)/ooc/ooc.json --out-of-context \
	    --pre-pack tb/field_store/fs_ooc_clocks.py --seed $$seed -l $(FS_BUILD)/ooc/pnr$$seed.log > /dev/null 2>&1; \
	  python3 tb/csi2/fmax_result.py $(FS_BUILD)/ooc/pnr$$seed.log clk_mem 180 fs-ooc-mem-seed$$seed >> $(BUILD)/results/fs_ooc.result; \
	  python3 tb/csi2/fmax_result.py $(FS_BUILD)/ooc/pnr$$seed.log clk_dec 108 fs-ooc-dec-seed$$seed >> $(BUILD)/results/fs_ooc.result; \
	done
	@cat $(BUILD)/results/fs_ooc.result

# Lint both modules, compile them in Icarus, and prove the lint fails on a
# planted unused signal
.PHONY: fs_lint
fs_lint:
	@mkdir -p $(FS_BUILD)/lint $(BUILD)/results
	@echo "fs_lint: verilator -Wall and iverilog"
	@if verilator --lint-only -Wall -Wno-PINCONNECTEMPTY $(FS_SOURCES) --top-module ks_field_store \
	    > $(FS_BUILD)/lint/lint.log 2>&1; \
	then echo "fs-lint pass verilator -Wall clean"; \
	else echo "fs-lint fail $$(grep -m1 '%' $(FS_BUILD)/lint/lint.log)"; fi > $(BUILD)/results/fs_lint.result
	@if iverilog -g2012 -o $(FS_BUILD)/lint/icarus.vvp $(FS_SOURCES) > $(FS_BUILD)/lint/icarus.log 2>&1; \
	then echo "fs-icarus pass compiles in iverilog -g2012"; \
	else echo "fs-icarus fail $$(grep -m1 error $(FS_BUILD)/lint/icarus.log)"; fi >> $(BUILD)/results/fs_lint.result
	@sed '/^endmodule/i logic spare;' rtl/ks_sdram_ctrl.sv > $(FS_BUILD)/lint/planted_ctrl.sv
	@if verilator --lint-only -Wall $(FS_BUILD)/lint/planted_ctrl.sv --top-module ks_sdram_ctrl \
	    > $(FS_BUILD)/lint/planted.log 2>&1; \
	then echo "fs-lint-negative fail a planted unused signal passed"; \
	else echo "fs-lint-negative pass a planted unused signal is reported"; fi >> $(BUILD)/results/fs_lint.result
	@cat $(BUILD)/results/fs_lint.result

TEST_TARGETS += fs_lint

# Credit link of the read requests and words between the field store and a
# channel: order, full rate, flush and reset, then a build with three credits
# and a copy that ignores store_ready, each of which must fail
CREDIT_LINK := $(FS_BUILD)/credit_link
CREDIT_LINK_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 \
                       --top-module tb_credit_link

.PHONY: credit_link
credit_link:
	@mkdir -p $(CREDIT_LINK) $(BUILD)/results
	@rm -f $(BUILD)/results/credit_link.result
	@echo "credit_link: building with four credits"
	@if $(CREDIT_LINK_VERILATOR) -Mdir $(CREDIT_LINK)/obj tb/field_store/tb_credit_link.sv rtl/ks_credit_link.sv \
	      > $(CREDIT_LINK)/build.log 2>&1 \
	   && timeout 120 $(CREDIT_LINK)/obj/Vtb_credit_link > $(CREDIT_LINK)/run.log 2>&1 \
	   && grep -q "tb_credit_link: [1-9][0-9]* checks, 0 failed" $(CREDIT_LINK)/run.log; \
	then grep "^credit_link-" $(CREDIT_LINK)/run.log; \
	else echo "credit_link fail see $(CREDIT_LINK)/run.log"; fi > $(BUILD)/results/credit_link.result
	@echo "credit_link: building with three credits"
	@$(CREDIT_LINK_VERILATOR) -GCREDITS=3 -Mdir $(CREDIT_LINK)/three tb/field_store/tb_credit_link.sv rtl/ks_credit_link.sv \
	    > $(CREDIT_LINK)/three_build.log 2>&1; \
	timeout 120 $(CREDIT_LINK)/three/Vtb_credit_link > $(CREDIT_LINK)/three.log 2>&1; \
	if grep -q "^credit_link-full-rate fail" $(CREDIT_LINK)/three.log; \
	then echo "credit_link-three-credits-negative pass $$(grep -o '[0-9]* words in [0-9]* cycles' $(CREDIT_LINK)/three.log | head -1) with three credits"; \
	else echo "credit_link-three-credits-negative fail three credits kept the full rate or did not run"; fi >> $(BUILD)/results/credit_link.result
	@echo "credit_link: building a copy that ignores store_ready"
	@sed 's/assign flush = rst || !store_ready;/assign flush = rst;/' rtl/ks_credit_link.sv > $(CREDIT_LINK)/planted.sv
	@if cmp -s rtl/ks_credit_link.sv $(CREDIT_LINK)/planted.sv; \
	then echo "credit_link-no-flush-negative fail the flush line was not found"; \
	else $(CREDIT_LINK_VERILATOR) -Mdir $(CREDIT_LINK)/planted tb/field_store/tb_credit_link.sv $(CREDIT_LINK)/planted.sv \
	    > $(CREDIT_LINK)/planted_build.log 2>&1; \
	  timeout 120 $(CREDIT_LINK)/planted/Vtb_credit_link > $(CREDIT_LINK)/planted.log 2>&1; \
	  if grep -q "^credit_link-flush fail" $(CREDIT_LINK)/planted.log; \
	  then echo "credit_link-no-flush-negative pass words of before a store_ready fall are seen after it"; \
	  else echo "credit_link-no-flush-negative fail a link that ignores store_ready passed"; fi; \
	fi >> $(BUILD)/results/credit_link.result
	@cat $(BUILD)/results/credit_link.result

TEST_TARGETS += credit_link

# Four-state run in Icarus: no unknown control output after reset, and an
# unknown input must show up
.PHONY: fs_xcheck
fs_xcheck:
	@mkdir -p $(FS_BUILD)/icarus $(BUILD)/results
	@echo "fs_xcheck: Icarus four-state reset run"
	@if iverilog -g2012 -o $(FS_BUILD)/icarus/x.vvp tb/field_store/tb_fs_xcheck.sv $(FS_SOURCES) \
	      > $(FS_BUILD)/icarus/x.log 2>&1 \
	   && timeout 300 vvp -n $(FS_BUILD)/icarus/x.vvp >> $(FS_BUILD)/icarus/x.log 2>&1 \
	   && grep -q "tb_fs_xcheck: [1-9][0-9]* checks, 0 failed" $(FS_BUILD)/icarus/x.log; \
	then echo "fs-xcheck pass $$(grep -o '[0-9]* checks' $(FS_BUILD)/icarus/x.log), no unknown control output"; \
	else echo "fs-xcheck fail see $(FS_BUILD)/icarus/x.log"; fi > $(BUILD)/results/fs_xcheck.result
	@iverilog -g2012 -DXCHECK_PLANT -o $(FS_BUILD)/icarus/xn.vvp tb/field_store/tb_fs_xcheck.sv $(FS_SOURCES) \
	    > $(FS_BUILD)/icarus/xn.log 2>&1; \
	timeout 300 vvp -n $(FS_BUILD)/icarus/xn.vvp >> $(FS_BUILD)/icarus/xn.log 2>&1; \
	if grep -q "tb_fs_xcheck: [0-9]* checks, [1-9][0-9]* failed" $(FS_BUILD)/icarus/xn.log; \
	then echo "fs-xcheck-negative pass an unknown wr_valid is seen at store_error"; \
	else echo "fs-xcheck-negative fail an unknown wr_valid went unseen"; fi >> $(BUILD)/results/fs_xcheck.result
	@cat $(BUILD)/results/fs_xcheck.result

TEST_TARGETS += fs_xcheck

# Unit testbench on the netlist that yosys makes with the unit test's
# parameters, so the PDPW16KD instances of the write FIFOs run against the
# primitive model. The same netlist with the EBR output register switched off
# must fail.
FS_NETLIST := $(FS_BUILD)/netlist
FS_YOSYS_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5
FS_NETLIST_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 -j 4 \
                        --top-module tb_field_store -DFS_NETLIST -y tb/prims

.PHONY: fs_netlist
fs_netlist:
	@mkdir -p $(FS_NETLIST) $(BUILD)/results
	@rm -f $(BUILD)/results/fs_netlist.result $(FS_NETLIST)/run.log $(FS_NETLIST)/planted_run.log
	@echo "fs_netlist: synthesizing with ACTIVE_LINES 8 and INIT_CYCLES 400"
	@timeout 900 yosys -q -l $(FS_NETLIST)/yosys.log -p "read_verilog -lib $(FS_YOSYS_CELLS)/cells_sim.v; \
	  read_slang -v $(FS_YOSYS_CELLS)/cells_bb.v $(FS_SOURCES) --top ks_field_store \
	    -G ACTIVE_LINES=8 -G INIT_CYCLES=400; \
	  hierarchy -check -top ks_field_store; synth -flatten -top ks_field_store -run begin:fine; \
	  memory -nomap; opt -full; techmap; opt -fast; \
	  write_verilog -noattr $(FS_NETLIST)/ks_field_store_netlist.v" > /dev/null 2>&1 || true
	@echo "fs_netlist: building and running the unit testbench on the netlist"
	@if test -s $(FS_NETLIST)/ks_field_store_netlist.v \
	   && grep -q 'PDPW16KD' $(FS_NETLIST)/ks_field_store_netlist.v \
	   && $(FS_NETLIST_VERILATOR) -Mdir $(FS_NETLIST)/obj tb/field_store/tb_field_store.sv \
	        $(FS_NETLIST)/ks_field_store_netlist.v > $(FS_NETLIST)/build.log 2>&1 \
	   && timeout 600 $(FS_NETLIST)/obj/Vtb_field_store > $(FS_NETLIST)/run.log 2>&1 \
	   && grep -q "tb_field_store: [1-9][0-9]* checks, 0 failed" $(FS_NETLIST)/run.log; \
	then echo "fs-netlist pass $$(grep -o '[0-9]* checks' $(FS_NETLIST)/run.log) on the netlist with PDPW16KD"; \
	else echo "fs-netlist fail see $(FS_NETLIST)/yosys.log, build.log and run.log"; fi > $(BUILD)/results/fs_netlist.result
	@echo "fs_netlist: the same netlist with REGMODE NOREG must fail"
	@sed 's/REGMODE("OUTREG")/REGMODE("NOREG")/' $(FS_NETLIST)/ks_field_store_netlist.v \
	    > $(FS_NETLIST)/planted_netlist.v 2>/dev/null; \
	if ! cmp -s $(FS_NETLIST)/ks_field_store_netlist.v $(FS_NETLIST)/planted_netlist.v \
	   && $(FS_NETLIST_VERILATOR) -Mdir $(FS_NETLIST)/planted_obj tb/field_store/tb_field_store.sv \
	        $(FS_NETLIST)/planted_netlist.v > $(FS_NETLIST)/planted_build.log 2>&1; then \
	  timeout 600 $(FS_NETLIST)/planted_obj/Vtb_field_store > $(FS_NETLIST)/planted_run.log 2>&1; \
	fi; \
	if grep -q "tb_field_store: [0-9]* checks, [1-9][0-9]* failed" $(FS_NETLIST)/planted_run.log 2>/dev/null; \
	then echo "fs-netlist-negative pass EBR output register switched off is caught"; \
	else echo "fs-netlist-negative fail EBR output register switched off went unseen"; fi >> $(BUILD)/results/fs_netlist.result
	@cat $(BUILD)/results/fs_netlist.result

TEST_TARGETS += fs_netlist

# SDRAM test engine self-check: a good memory passes, a data line and a DQM
# line stuck low are reported as specified, and the pass check must fail on
# the stuck data line
FS_MEMTEST := $(FS_BUILD)/memtest

.PHONY: fs_memtest
fs_memtest:
	@mkdir -p $(FS_MEMTEST) $(BUILD)/results
	@rm -f $(BUILD)/results/fs_memtest.result
	@echo "fs_memtest: building"
	@if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 \
	      --top-module tb_sdram_test -Mdir $(FS_MEMTEST)/obj tb/field_store/tb_sdram_test.sv $(FS_SOURCES) rtl/ks_mem_test_sync.sv \
	      > $(FS_MEMTEST)/build.log 2>&1; then \
	  for run in good:pass: dq17:dq17:+dq17 dqm1:dqm1:+dqm1; do \
	    name=$${run%%:*}; rest=$${run#*:}; outcome=$${rest%%:*}; fault=$${rest#*:}; \
	    echo "fs_memtest: $$name"; \
	    timeout 300 $(FS_MEMTEST)/obj/Vtb_sdram_test +expect=$$outcome $$fault > $(FS_MEMTEST)/$$name.log 2>&1; \
	    if grep -q "tb_sdram_test: [1-9][0-9]* checks, 0 failed" $(FS_MEMTEST)/$$name.log; \
	    then echo "fs-memtest-$$name pass $$(grep -o 'ended after [0-9]* mem cycles: status [01]*, count [0-9]*' $(FS_MEMTEST)/$$name.log | head -1)"; \
	    else echo "fs-memtest-$$name fail see $(FS_MEMTEST)/$$name.log"; fi >> $(BUILD)/results/fs_memtest.result; \
	  done; \
	  echo "fs_memtest: negative, a stuck data line against the pass check"; \
	  timeout 300 $(FS_MEMTEST)/obj/Vtb_sdram_test +expect=pass +dq17 > $(FS_MEMTEST)/negative.log 2>&1; \
	  if grep -q "tb_sdram_test: [0-9]* checks, [1-9][0-9]* failed" $(FS_MEMTEST)/negative.log; \
	  then echo "fs-memtest-negative pass the stuck data line fails the pass check"; \
	  else echo "fs-memtest-negative fail the stuck data line passed the pass check"; fi >> $(BUILD)/results/fs_memtest.result; \
	else echo "fs-memtest fail does not build, see $(FS_MEMTEST)/build.log" > $(BUILD)/results/fs_memtest.result; fi
	@echo "fs_memtest: planted, the register side takes result rounds while the link is down"
	@sed -e 's/snapshot_new <= round_done && ref_ready;/snapshot_new <= round_done;/' \
	     -e 's/snapshot_new && ref_up && snapshot/snapshot_new \&\& snapshot/' \
	     rtl/ks_mem_test_sync.sv > $(FS_MEMTEST)/ks_mem_test_sync.sv
	@if [ "$$(grep -c 'ref_up && snapshot\|round_done && ref_ready' $(FS_MEMTEST)/ks_mem_test_sync.sv)" != 0 ]; then \
	  echo "fs-memtest-link-negative fail the fault could not be planted"; \
	elif ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 \
	      --top-module tb_sdram_test -Mdir $(FS_MEMTEST)/planted_obj tb/field_store/tb_sdram_test.sv $(FS_SOURCES) \
	      $(FS_MEMTEST)/ks_mem_test_sync.sv > $(FS_MEMTEST)/planted_build.log 2>&1; then \
	  echo "fs-memtest-link-negative fail the planted copy does not build"; \
	else timeout 300 $(FS_MEMTEST)/planted_obj/Vtb_sdram_test > $(FS_MEMTEST)/planted.log 2>&1; \
	  if grep -q "tb_sdram_test: [0-9]* checks, [1-9][0-9]* failed" $(FS_MEMTEST)/planted.log; \
	  then echo "fs-memtest-link-negative pass a stale round after a mem reset is caught"; \
	  else echo "fs-memtest-link-negative fail a stale round after a mem reset went unseen"; fi; \
	fi >> $(BUILD)/results/fs_memtest.result
	@cat $(BUILD)/results/fs_memtest.result

TEST_TARGETS += fs_memtest
