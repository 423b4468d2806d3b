# Primitive models and the smoke test on the mapped netlist

NETLIST_BUILD := $(BUILD)/netlist
NETLIST_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5

# DP16KD, PDPW16KD and MULT18X18D against the RTL they are mapped from, and
# against copies of the models with a planted fault
.PHONY: netlist_prims
netlist_prims:
	@mkdir -p $(NETLIST_BUILD) $(BUILD)/results
	@echo "netlist: primitive model checks"
	@rm -f $(BUILD)/results/netlist_prims.result
	@sh tb/netlist/prim_check.sh $(NETLIST_BUILD)/prims $(BUILD)/results/netlist_prims.result > $(NETLIST_BUILD)/prims.log 2>&1 \
	  || echo "netlist_prim_script fail exited with status $$?, see $(NETLIST_BUILD)/prims.log" >> $(BUILD)/results/netlist_prims.result
	@test -s $(BUILD)/results/netlist_prims.result \
	  || echo "netlist_prim_script fail no checks recorded, see $(NETLIST_BUILD)/prims.log" > $(BUILD)/results/netlist_prims.result
	@cat $(BUILD)/results/netlist_prims.result

TEST_TARGETS += netlist_prims

# Smoke scenario on the netlist that synth_ecp5 makes for place and route,
# with the field length fixed at synthesis. The yosys cell models are read
# without the techmap files that cells_sim.v pulls in, and with TRELLIS_IO
# cut out of a build copy in favour of tb/netlist/trellis_io.v.
NETLIST_SMOKE := $(NETLIST_BUILD)/smoke
NETLIST_SMOKE_TIMEOUT := 14400

$(NETLIST_SMOKE)/inputs.stamp: stamp-check
	@$(STAMP) $@ --stage "netlist smoke build" --setting "ACTIVE_LINES=$(TB_ACTIVE_LINES) $$(yosys -V)" \
	    $(TB_STAMP_SETTINGS) $(TB_STAMP_INPUTS) flow/synth.tcl tb/netlist/trellis_io.v tb/top/netlist_cells.v \
	    $(NETLIST_CELLS)/common_sim.vh $(NETLIST_CELLS)/ccu2c_sim.vh

# Synthesis and build, redone only when the stamp changes. A failed build
# drops its stamp, so the next make tries again.
$(NETLIST_SMOKE)/build.status: $(NETLIST_SMOKE)/inputs.stamp
	@mkdir -p $(NETLIST_SMOKE)
	@rm -f $@ $(NETLIST_SMOKE)/kingsnake_top.json $(NETLIST_SMOKE)/times
	@echo "netlist: synth_ecp5 with ACTIVE_LINES=$(TB_ACTIVE_LINES)"
	@start=$$(date +%s); \
	if TOP=kingsnake_top OUT=$(NETLIST_SMOKE) RTL_LIST=flow/rtl.f PARAMS="-G ACTIVE_LINES=$(TB_ACTIVE_LINES)" \
	     timeout 1800 yosys -q -l $(NETLIST_SMOKE)/yosys.log -c flow/synth.tcl > /dev/null 2>&1 && \
	   yosys -q -p "read_json $(NETLIST_SMOKE)/kingsnake_top.json; \
	     write_verilog -noattr $(NETLIST_SMOKE)/kingsnake_top_mapped.v" >> $(NETLIST_SMOKE)/yosys.log 2>&1; then \
	  echo "synthesis $$(( $$(date +%s) - start )) s" >> $(NETLIST_SMOKE)/times; \
	  echo "netlist: building the testbench around the mapped netlist"; \
	  start=$$(date +%s); \
	  sed '/^module TRELLIS_IO(/,/^endmodule/d' $(NETLIST_CELLS)/common_sim.vh > $(NETLIST_SMOKE)/common_sim.v; \
	  if grep -q TRELLIS_IO $(NETLIST_SMOKE)/common_sim.v || ! grep -q "^module TRELLIS_IO(" $(NETLIST_CELLS)/common_sim.vh; \
	  then echo "TRELLIS_IO was not cut from $(NETLIST_CELLS)/common_sim.vh" > $@; \
	  elif $(MAKE) --no-print-directory $(TB_MODEL_LIBS) > $(NETLIST_SMOKE)/build.log 2>&1 && \
	     $(TB_VERILATOR) -DTB_NETLIST -DNO_INCLUDES -Mdir $(NETLIST_SMOKE)/obj -CFLAGS "$(TB_TOP_CXX_FLAGS)" \
	       $(NETLIST_SMOKE)/kingsnake_top_mapped.v $(NETLIST_SMOKE)/common_sim.v $(NETLIST_CELLS)/ccu2c_sim.vh \
	       tb/netlist/trellis_io.v tb/top/netlist_cells.v $(TB_TOP_SOURCES) $(abspath $(TB_MODEL_LIBS)) -o tb_netlist \
	       >> $(NETLIST_SMOKE)/build.log 2>&1; then \
	    echo "build $$(( $$(date +%s) - start )) s" >> $(NETLIST_SMOKE)/times; \
	    echo ok > $@; \
	  else echo "testbench does not build, see $(NETLIST_SMOKE)/build.log" > $@; fi; \
	else echo "synthesis, see $(NETLIST_SMOKE)/yosys.log" > $@; fi
	@test "$$(cat $@)" = ok || rm -f $<

.PHONY: tb-netlist
tb-netlist: $(NETLIST_SMOKE)/build.status
	@mkdir -p $(BUILD)/results
	@rm -f $(BUILD)/results/tb_netlist_smoke.result
	@sed -i '/^run /d' $(NETLIST_SMOKE)/times 2>/dev/null || true
	@if [ "$$(cat $<)" = ok ]; then \
	  echo "netlist: smoke scenario, allowed $(NETLIST_SMOKE_TIMEOUT) s"; \
	  start=$$(date +%s); \
	  timeout $(NETLIST_SMOKE_TIMEOUT) $(NETLIST_SMOKE)/obj/tb_netlist --scenario smoke \
	    --result $(NETLIST_SMOKE)/smoke.result > $(NETLIST_SMOKE)/smoke.log 2>&1; status=$$?; \
	  echo "run $$(( $$(date +%s) - start )) s, status $$status" >> $(NETLIST_SMOKE)/times; \
	  sed 's/^tb_smoke/tb_netlist_smoke/' $(NETLIST_SMOKE)/smoke.result > $(BUILD)/results/tb_netlist_smoke.result; \
	  if [ $$status -ne 0 ]; then echo "tb_netlist_smoke fail exited with status $$status, see $(NETLIST_SMOKE)/smoke.log" \
	    >> $(BUILD)/results/tb_netlist_smoke.result; fi; \
	  test -s $(BUILD)/results/tb_netlist_smoke.result || \
	    echo "tb_netlist_smoke fail no checks recorded, see $(NETLIST_SMOKE)/smoke.log" > $(BUILD)/results/tb_netlist_smoke.result; \
	else echo "tb_netlist_smoke fail $$(cat $< 2>/dev/null)" > $(BUILD)/results/tb_netlist_smoke.result; fi
	@cat $(NETLIST_SMOKE)/times 2>/dev/null | sed 's/^/netlist: /'
	@cat $(BUILD)/results/tb_netlist_smoke.result

RELEASE_TARGETS += tb-netlist
