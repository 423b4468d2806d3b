# Pin plan, synthesis, place and route

FLOW := $(BUILD)/flow
RESULTS := $(BUILD)/results

.PHONY: pins pinplan

# Regenerate the LPF and the pin table
pins:
	python3 scripts/pinplan.py

# Check the pin plan, the generated files and the rejection of bad tables
pinplan:
	@mkdir -p $(RESULTS) $(FLOW)
	@echo "pinplan: checking constraints/pinplan.csv"
	@if python3 scripts/pinplan.py --check > $(FLOW)/pinplan.log 2>&1; \
	then echo "pinplan-rules pass $$(tail -1 $(FLOW)/pinplan.log)"; \
	else echo "pinplan-rules fail $$(head -1 $(FLOW)/pinplan.log)"; fi > $(RESULTS)/pinplan.result
	@if python3 scripts/pinplan.py --self-test > $(FLOW)/pinplan_negative.log 2>&1; \
	then echo "pinplan-negative pass $$(grep -c rejected $(FLOW)/pinplan_negative.log) bad tables rejected"; \
	else echo "pinplan-negative fail $$(grep -m1 accepted $(FLOW)/pinplan_negative.log)"; fi >> $(RESULTS)/pinplan.result
	@cat $(RESULTS)/pinplan.result

TEST_TARGETS += pinplan

# Primitive models in both simulators, and a build with wrong expectations
# that must fail
PRIMS := $(FLOW)/prims
PRIM_MODELS := $(wildcard tb/prims/*.v)

.PHONY: prims
prims:
	@mkdir -p $(RESULTS) $(PRIMS)
	@echo "prims: Icarus"
	@rm -f $(RESULTS)/prims.result
	@if iverilog -g2012 -o $(PRIMS)/prims.vvp -y tb/prims tb/prims/tb_prims.sv > $(PRIMS)/icarus.log 2>&1 \
	   && vvp -n $(PRIMS)/prims.vvp >> $(PRIMS)/icarus.log 2>&1 \
	   && grep -q "prims: [0-9]* checks, 0 failed" $(PRIMS)/icarus.log; \
	then echo "prims-icarus pass $$(grep -o '[0-9]* checks' $(PRIMS)/icarus.log)"; \
	else echo "prims-icarus fail see $(PRIMS)/icarus.log"; fi >> $(RESULTS)/prims.result
	@echo "prims: Verilator"
	@if verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -O2 -y tb/prims --top-module tb_prims \
	     -Mdir $(PRIMS)/vobj tb/prims/tb_prims.sv > $(PRIMS)/verilator.log 2>&1 \
	   && $(PRIMS)/vobj/Vtb_prims >> $(PRIMS)/verilator.log 2>&1 \
	   && grep -q "prims: [0-9]* checks, 0 failed" $(PRIMS)/verilator.log; \
	then echo "prims-verilator pass $$(grep -o '[0-9]* checks' $(PRIMS)/verilator.log)"; \
	else echo "prims-verilator fail see $(PRIMS)/verilator.log"; fi >> $(RESULTS)/prims.result
	@echo "prims: negative build"
	@iverilog -g2012 -DPRIMS_NEGATIVE -o $(PRIMS)/negative.vvp -y tb/prims tb/prims/tb_prims.sv > $(PRIMS)/negative.log 2>&1; \
	vvp -n $(PRIMS)/negative.vvp >> $(PRIMS)/negative.log 2>&1; \
	if grep -q "prims: [0-9]* checks, [1-9][0-9]* failed" $(PRIMS)/negative.log; \
	then echo "prims-negative pass wrong expectations caught: $$(grep -o '[0-9]* failed' $(PRIMS)/negative.log)"; \
	else echo "prims-negative fail wrong expectations not caught"; fi >> $(RESULTS)/prims.result
	@cat $(RESULTS)/prims.result

TEST_TARGETS += prims

# Synthesis and packing of the whole design
TOP := kingsnake_top
RTL_LIST := flow/rtl.f
SYNTH := $(FLOW)/synth
NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8
LPF := constraints/kingsnake.lpf

.PHONY: synth
synth: $(SYNTH)/$(TOP).json
	@mkdir -p $(RESULTS) $(SYNTH)
	@rm -f $(SYNTH)/pack.json $(SYNTH)/pack.log $(RESULTS)/synth.result
	@if [ -f $(SYNTH)/$(TOP).json ]; \
	then echo "synth-yosys pass $$(grep -m1 -o '[0-9]* cells' $(SYNTH)/$(TOP).stat)"; \
	else echo "synth-yosys fail see $(SYNTH)/yosys.log"; fi >> $(RESULTS)/synth.result
	@echo "synth: nextpnr pack"
	@if [ -f $(SYNTH)/$(TOP).json ] && timeout 600 $(NEXTPNR) --lpf $(LPF) --json $(SYNTH)/$(TOP).json \
	     --pack-only --report $(SYNTH)/pack.json -l $(SYNTH)/pack.log > /dev/null 2>&1; \
	then echo "synth-pack pass packed for LFE5U-85F-8 CABGA381"; \
	else echo "synth-pack fail see $(SYNTH)/pack.log"; fi >> $(RESULTS)/synth.result
	@python3 flow/report.py resources --report $(SYNTH)/pack.json --table $(SYNTH)/resources.txt >> $(RESULTS)/synth.result
	@python3 flow/report.py clocks --log $(SYNTH)/pack.log >> $(RESULTS)/synth.result
	@python3 flow/sdram_stages.py $(SYNTH)/$(TOP).json >> $(RESULTS)/synth.result || true
	@python3 flow/sdram_stages.py $(SYNTH)/$(TOP).json --self-test >> $(RESULTS)/synth.result || true
	@python3 flow/control_sets.py $(SYNTH)/$(TOP).json >> $(RESULTS)/synth.result || true
	@python3 flow/control_sets.py $(SYNTH)/$(TOP).json --self-test >> $(RESULTS)/synth.result || true
	@python3 flow/source_id.py --netlist $(SYNTH)/$(TOP).json --expect "$(SOURCE_ID)" >> $(RESULTS)/synth.result || true
	@flipped=$$(printf '%08x' $$(( 0x$(SOURCE_ID) ^ 1 )) 2> /dev/null); \
	if [ -n "$$flipped" ] && [ -f $(SYNTH)/$(TOP).json ] && ! python3 flow/source_id.py --netlist $(SYNTH)/$(TOP).json --expect "$$flipped" > /dev/null; \
	then echo "synth-source-id-negative pass the netlist is refused against 0x$$flipped"; \
	else echo "synth-source-id-negative fail the netlist was accepted against 0x$$flipped"; fi >> $(RESULTS)/synth.result
	@echo '{"utilization": {}}' > $(SYNTH)/empty.json
	@if python3 flow/report.py resources --report $(SYNTH)/empty.json | grep -q " fail "; \
	then echo "synth-report-negative pass an empty report is refused"; \
	else echo "synth-report-negative fail an empty report was accepted"; fi >> $(RESULTS)/synth.result
	@cat $(RESULTS)/synth.result
	@test ! -f $(SYNTH)/resources.txt || cat $(SYNTH)/resources.txt

TEST_TARGETS += synth

# Build identity, a hash of everything that shapes the image but the seed
PACK := ecppack --compress
SOURCE_ID_INPUTS = $(RTL_FILES) constraints/pinplan.csv $(LPF) flow/synth.tcl $(FLOORPLAN)
SOURCE_ID_SETTINGS = --setting "top $(TOP)" --setting "$(NEXTPNR)" --setting "placer $(PLACER)" --setting "$(PACK)"
SOURCE_ID = $(shell python3 flow/source_id.py $(SOURCE_ID_SETTINGS) $(SOURCE_ID_INPUTS))
SOURCE_ID_CHECK := $(FLOW)/source_id

.PHONY: source-id source-id-value
source-id-value:
	@echo "$(SOURCE_ID)"

# Same source, a copy elsewhere, one changed byte and every seed
source-id:
	@mkdir -p $(RESULTS) $(SOURCE_ID_CHECK)
	@rm -rf $(SOURCE_ID_CHECK)/copy $(RESULTS)/source_id.result
	@echo "source-id: hashing $(words $(SOURCE_ID_INPUTS)) files twice"
	@first=$$(python3 flow/source_id.py $(SOURCE_ID_SETTINGS) $(SOURCE_ID_INPUTS)); \
	second=$$(python3 flow/source_id.py $(SOURCE_ID_SETTINGS) $(SOURCE_ID_INPUTS)); \
	if echo "$$first" | grep -qx '[0-9a-f]\{8\}' && [ "$$first" = "$$second" ]; \
	then echo "source-id-repeat pass 0x$$first twice"; \
	else echo "source-id-repeat fail gave '$$first' and '$$second'"; fi >> $(RESULTS)/source_id.result
	@echo "source-id: a copy of the inputs, then one byte changed"
	@mkdir -p $(SOURCE_ID_CHECK)/copy && cp --parents $(SOURCE_ID_INPUTS) $(SOURCE_ID_CHECK)/copy/
	@copied=$$(python3 flow/source_id.py --root $(SOURCE_ID_CHECK)/copy $(SOURCE_ID_SETTINGS) $(SOURCE_ID_INPUTS)); \
	if [ -n "$$copied" ] && [ "$$copied" = "$(SOURCE_ID)" ]; \
	then echo "source-id-copy pass 0x$$copied in $(SOURCE_ID_CHECK)/copy"; \
	else echo "source-id-copy fail 0x$$copied in the copy against 0x$(SOURCE_ID)"; fi >> $(RESULTS)/source_id.result
	@printf 'X' | dd of=$(SOURCE_ID_CHECK)/copy/rtl/ks_regfile.sv bs=1 seek=100 count=1 conv=notrunc 2> /dev/null
	@changed=$$(python3 flow/source_id.py --root $(SOURCE_ID_CHECK)/copy $(SOURCE_ID_SETTINGS) $(SOURCE_ID_INPUTS)); \
	bytes=$$(cmp -l rtl/ks_regfile.sv $(SOURCE_ID_CHECK)/copy/rtl/ks_regfile.sv | wc -l); \
	if [ "$$bytes" = 1 ] && echo "$$changed" | grep -qx '[0-9a-f]\{8\}' && [ "$$changed" != "$(SOURCE_ID)" ]; \
	then echo "source-id-byte pass one byte of rtl/ks_regfile.sv changed gives 0x$$changed"; \
	else echo "source-id-byte fail $$bytes bytes changed gave '$$changed'"; fi >> $(RESULTS)/source_id.result
	@echo "source-id: seeds $(SEED) $(OTHER_SEEDS)"
	@values=$$(for seed in $(SEED) $(OTHER_SEEDS); do $(MAKE) --no-print-directory -s source-id-value SEED=$$seed; done); \
	if [ "$$(echo "$$values" | sort -u | wc -l)" = 1 ] && [ "$$(echo "$$values" | head -1)" = "$(SOURCE_ID)" ] \
	   && [ "$$(echo "$$values" | wc -l)" = "$(words $(SEED) $(OTHER_SEEDS))" ]; \
	then echo "source-id-seed pass 0x$(SOURCE_ID) with each of seeds $(SEED) $(OTHER_SEEDS)"; \
	else echo "source-id-seed fail gave $$(echo $$values)"; fi >> $(RESULTS)/source_id.result
	@echo "source-id: synthesis stamp in a build folder of its own"
	@probe=$(SOURCE_ID_CHECK)/stamp_build; rm -rf $$probe; \
	stamp="$(MAKE) --no-print-directory -s BUILD=$$probe $$probe/flow/synth/inputs.stamp"; \
	first=$$($$stamp); again=$$($$stamp); other=$$($$stamp SOURCE_ID=00000000); \
	if echo "$$again" | grep -q "inputs unchanged" && echo "$$other" | grep -q "inputs changed"; \
	then echo "source-id-stamp pass the synthesis stamp is kept for one SOURCE_ID and rewritten for another"; \
	else echo "source-id-stamp fail gave '$$first', '$$again' and '$$other'"; fi >> $(RESULTS)/source_id.result
	@cat $(RESULTS)/source_id.result

TEST_TARGETS += source-id

# Clock and reset bench in both simulators, and a build with a wrong
# expectation that must fail
CLOCKS := $(FLOW)/clocks
CLOCK_RTL := rtl/ks_clocks.sv rtl/ks_eclk_start.sv rtl/ks_resets.sv rtl/ks_reset_sync.sv

.PHONY: clocks
clocks:
	@mkdir -p $(RESULTS) $(CLOCKS)
	@rm -f $(RESULTS)/clocks.result
	@echo "clocks: Icarus"
	@if iverilog -g2012 -y tb/prims -o $(CLOCKS)/clocks.vvp tb/clocks/tb_clocks_resets.sv $(CLOCK_RTL) > $(CLOCKS)/icarus.log 2>&1 \
	   && vvp -n $(CLOCKS)/clocks.vvp >> $(CLOCKS)/icarus.log 2>&1 \
	   && grep -q "clocks: [0-9]* checks, 0 failed" $(CLOCKS)/icarus.log; \
	then echo "clocks-icarus pass $$(grep -o '[0-9]* checks' $(CLOCKS)/icarus.log)"; \
	else echo "clocks-icarus fail see $(CLOCKS)/icarus.log"; fi >> $(RESULTS)/clocks.result
	@echo "clocks: Verilator"
	@if verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -O2 -y tb/prims --top-module tb_clocks_resets \
	     -Mdir $(CLOCKS)/vobj tb/clocks/tb_clocks_resets.sv $(CLOCK_RTL) > $(CLOCKS)/verilator.log 2>&1 \
	   && $(CLOCKS)/vobj/Vtb_clocks_resets >> $(CLOCKS)/verilator.log 2>&1 \
	   && grep -q "clocks: [0-9]* checks, 0 failed" $(CLOCKS)/verilator.log; \
	then echo "clocks-verilator pass $$(grep -o '[0-9]* checks' $(CLOCKS)/verilator.log)"; \
	else echo "clocks-verilator fail see $(CLOCKS)/verilator.log"; fi >> $(RESULTS)/clocks.result
	@echo "clocks: negative build"
	@iverilog -g2012 -DCLOCKS_NEGATIVE -y tb/prims -o $(CLOCKS)/negative.vvp tb/clocks/tb_clocks_resets.sv $(CLOCK_RTL) > $(CLOCKS)/negative.log 2>&1; \
	vvp -n $(CLOCKS)/negative.vvp >> $(CLOCKS)/negative.log 2>&1; \
	if grep -q "clocks: [0-9]* checks, [1-9][0-9]* failed" $(CLOCKS)/negative.log; \
	then echo "clocks-negative pass a reset leaking into another domain is caught"; \
	else echo "clocks-negative fail a reset leaking into another domain was not caught"; fi >> $(RESULTS)/clocks.result
	@cat $(RESULTS)/clocks.result

TEST_TARGETS += clocks

# Place and route on the committed seed and three others, side by side
PNR := $(FLOW)/pnr
SEED := $(shell cat flow/seed)
# The release seeds are 23, 1, 11 and 37; flow/seed names the one whose
# bitstream is packed, the others run beside it.
OTHER_SEEDS := $(filter-out $(SEED),23 1 11 37)
PLACER := static
RTL_FILES := $(shell cat $(RTL_LIST))

$(SYNTH)/inputs.stamp: stamp-check
	@$(STAMP) $@ --stage synthesis --setting "top $(TOP)" --setting "$$(yosys -V)" --setting "SOURCE_ID $(SOURCE_ID)" \
	    $(RTL_FILES) $(RTL_LIST) flow/synth.tcl

# Synthesis for both synth and pnr, run only when its stamp changes. A failed
# or stopped run leaves no netlist, so the next make runs it again.
$(SYNTH)/$(TOP).json: $(SYNTH)/inputs.stamp
	@mkdir -p $(SYNTH)
	@rm -f $@
	@rm -f $(SYNTH)/source_id.txt
	@echo "synth: yosys on $$(wc -l < $(RTL_LIST)) files, SOURCE_ID 0x$(SOURCE_ID)"
	@if echo "$(SOURCE_ID)" | grep -qx '[0-9a-f]\{8\}'; then \
	  TOP=$(TOP) OUT=$(SYNTH) RTL_LIST=$(RTL_LIST) PARAMS="-G SOURCE_ID=32'h$(SOURCE_ID)" timeout 2400 yosys -q \
	    -l $(SYNTH)/yosys.log -c flow/synth.tcl > /dev/null 2>&1 || { rm -f $@; echo "synth: yosys failed, see $(SYNTH)/yosys.log"; }; \
	else echo "synth: flow/source_id.py gave no value, synthesis not run"; fi
	@test ! -f $@ || echo "$(SOURCE_ID)" > $(SYNTH)/source_id.txt

FLOORPLAN := flow/floorplan.py

$(PNR)/seed_%/inputs.stamp: $(SYNTH)/$(TOP).json stamp-check
	@$(STAMP) $@ --stage "seed $*" --setting "seed $* placer $(PLACER) $(NEXTPNR)" \
	    --setting "$$(nextpnr-ecp5 --version 2>&1)" $(SYNTH)/$(TOP).json $(LPF) $(FLOORPLAN) flow/unit_map.py

# One seed, run only when its stamp changes. The stamps are kept, because
# make would delete them as intermediate files of the pattern rule.
.PRECIOUS: $(PNR)/seed_%/inputs.stamp
$(PNR)/seed_%/route.done: $(PNR)/seed_%/inputs.stamp
	@mkdir -p $(@D)
	@rm -f $@
	@echo "pnr: seed $* started"
	@UNIT_MAP=$(@D)/unit_map.csv CELL_MAP=$(@D)/cells.csv \
	    $(NEXTPNR) --lpf $(LPF) --json $(SYNTH)/$(TOP).json --placer $(PLACER) --seed $* \
	    --report $(@D)/report.json --detailed-timing-report --textcfg $(@D)/$(TOP).config \
	    --placed-svg $(@D)/placed.svg --pre-place $(FLOORPLAN) --post-route flow/unit_map.py \
	    -l $(@D)/nextpnr.log > $(@D)/floorplan.txt 2> /dev/null; echo $$? > $(@D)/status
	@echo "pnr: seed $* finished with status $$(cat $(@D)/status)"
	@touch $@

.PHONY: pnr
pnr: $(SYNTH)/$(TOP).json
	@$(MAKE) --no-print-directory -j4 $(foreach s,$(SEED) $(OTHER_SEEDS),$(PNR)/seed_$(s)/route.done)
	@python3 flow/pnr_summary.py --folder $(PNR) --seeds $(SEED) $(OTHER_SEEDS) | tee $(PNR)/summary.txt
	@cat $(PNR)/seed_$(SEED)/floorplan.txt
	@for seed in $(SEED) $(OTHER_SEEDS); do \
	    echo "pnr: near-critical endpoints on seed $$seed"; \
	    python3 flow/near_critical.py $(PNR)/seed_$$seed/report.json || true; \
	done | tee $(PNR)/near_critical.txt
	@echo "pnr: crossing delays on seed $(SEED)"
	@python3 flow/crossings.py $(PNR)/seed_$(SEED)/report.json $(SYNTH)/$(TOP).json --table $(PNR)/crossings.txt \
	    | tail -1 >> $(PNR)/pnr.result
	@python3 flow/crossings.py $(PNR)/seed_$(SEED)/report.json $(SYNTH)/$(TOP).json --self-test >> $(PNR)/pnr.result \
	    || echo "pnr-crossings-negative fail see the lines above" >> $(PNR)/pnr.result
	@cat $(PNR)/crossings.txt
	@echo "pnr: bitstream from seed $(SEED)"
	@rm -f $(PNR)/bitstream_seed.txt
	@$(PACK) $(PNR)/seed_$(SEED)/$(TOP).config $(PNR)/$(TOP).bit && ls -l $(PNR)/$(TOP).bit && echo $(SEED) > $(PNR)/bitstream_seed.txt
	@echo "pnr: placement picture"
	@python3 flow/svg_png.py $(PNR)/seed_$(SEED)/placed.svg $(PNR)/placed.png
	@test ! -f $(PNR)/seed_$(SEED)/unit_map.csv || \
	    python3 flow/unit_png.py $(PNR)/seed_$(SEED)/unit_map.csv $(PNR)/units.png | tee $(PNR)/units.txt
	@mkdir -p $(RESULTS) && cp $(PNR)/pnr.result $(RESULTS)/pnr.result
	@cat $(PNR)/pnr.result

RELEASE_TARGETS += pnr

# The margin judge of the summary on planted seed folders: a clock 4.4 %
# over its target must fail the 5 % aim
.PHONY: pnr-margin-selftest
TEST_TARGETS += pnr-margin-selftest
pnr-margin-selftest:
	@mkdir -p $(RESULTS)
	@rm -rf $(FLOW)/pnr_selftest
	@python3 flow/pnr_summary.py --folder $(FLOW)/pnr_selftest --self-test > $(RESULTS)/pnr_margin_selftest.result \
	    || grep -q " fail " $(RESULTS)/pnr_margin_selftest.result \
	    || echo "pnr-margin-selftest fail the self-test stopped" >> $(RESULTS)/pnr_margin_selftest.result
	@cat $(RESULTS)/pnr_margin_selftest.result

# Out-of-context timing of one unit, a third above its clocks
# (make ooc UNIT=ks_port_sched, optional OOC_CLOCKS="clk=108" and PARAMS="-G NAME=VALUE")
OOC = $(FLOW)/ooc/$(UNIT)
OOC_CLOCKS ?=
OOC_SEED ?= 23
PARAMS ?=

.PHONY: ooc
ooc:
	@test -n "$(UNIT)" || { echo "ooc: name the unit with UNIT=module"; exit 1; }
	@mkdir -p $(OOC)
	@echo "ooc: yosys on $(UNIT)"
	@TOP=$(UNIT) OUT=$(OOC) RTL_LIST=$(RTL_LIST) PARAMS="$(PARAMS)" \
	    yosys -q -l $(OOC)/yosys.log -c flow/synth.tcl > /dev/null
	@python3 flow/ooc_sdc.py $(OOC)/$(UNIT).json $(UNIT) $(OOC)/ooc.sdc $(OOC_CLOCKS)
	@echo "ooc: nextpnr, seed $(OOC_SEED)"
	@$(NEXTPNR) --out-of-context --sdc $(OOC)/ooc.sdc --json $(OOC)/$(UNIT).json \
	    --placer $(PLACER) --seed $(OOC_SEED) --report $(OOC)/report.json -l $(OOC)/nextpnr.log \
	    > /dev/null 2>&1; echo $$? > $(OOC)/status
	@python3 flow/report.py timing --log $(OOC)/nextpnr.log --prefix ooc-$(UNIT) | tee $(OOC)/ooc.result
	@python3 flow/report.py resources --report $(OOC)/report.json --prefix ooc-$(UNIT) | tee -a $(OOC)/ooc.result

# SDRAM I/O cells against a CAS latency 3 responder in both simulators, and a
# build expecting the wrong read latency that must fail
IO := $(FLOW)/io
IO_RTL := rtl/ks_io_sdram.sv rtl/ks_reset_sync.sv

.PHONY: io
io:
	@mkdir -p $(RESULTS) $(IO)
	@rm -f $(RESULTS)/io.result
	@echo "io: Icarus"
	@if iverilog -g2012 -y tb/prims -o $(IO)/io.vvp tb/io/tb_io_sdram.sv $(IO_RTL) > $(IO)/icarus.log 2>&1 \
	   && vvp -n $(IO)/io.vvp >> $(IO)/icarus.log 2>&1 \
	   && grep -q "io_sdram: [0-9]* checks, 0 failed" $(IO)/icarus.log; \
	then echo "io-icarus pass $$(grep -o '[0-9]* checks' $(IO)/icarus.log)"; \
	else echo "io-icarus fail see $(IO)/icarus.log"; fi >> $(RESULTS)/io.result
	@echo "io: Verilator"
	@if verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -O2 -y tb/prims --top-module tb_io_sdram \
	     -Mdir $(IO)/vobj tb/io/tb_io_sdram.sv $(IO_RTL) > $(IO)/verilator.log 2>&1 \
	   && $(IO)/vobj/Vtb_io_sdram >> $(IO)/verilator.log 2>&1 \
	   && grep -q "io_sdram: [0-9]* checks, 0 failed" $(IO)/verilator.log; \
	then echo "io-verilator pass $$(grep -o '[0-9]* checks' $(IO)/verilator.log)"; \
	else echo "io-verilator fail see $(IO)/verilator.log"; fi >> $(RESULTS)/io.result
	@echo "io: negative build"
	@iverilog -g2012 -DIO_NEGATIVE -y tb/prims -o $(IO)/negative.vvp tb/io/tb_io_sdram.sv $(IO_RTL) > $(IO)/negative.log 2>&1; \
	vvp -n $(IO)/negative.vvp >> $(IO)/negative.log 2>&1; \
	if grep -q "io_sdram: [0-9]* checks, [1-9][0-9]* failed" $(IO)/negative.log; \
	then echo "io-negative pass a wrong read latency is caught"; \
	else echo "io-negative fail a wrong read latency was not caught"; fi >> $(RESULTS)/io.result
	@cat $(RESULTS)/io.result

TEST_TARGETS += io
