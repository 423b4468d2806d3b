# Balanced failover: rule of the port scheduler against its model

BALANCE := $(BUILD)/port_balance
BALANCE_RESULTS := $(BUILD)/results
BALANCE_VERILATOR := verilator --cc --exe --build -j 4 -O3 -Wall -Wno-fatal
BALANCE_CFLAGS := -O2 -std=c++17 -I$(abspath model/system) -I$(abspath tb/bfm) -I$(abspath tb/unit/port_balance)
BALANCE_SOURCES := $(abspath tb/unit/port_balance/unit_port_balance.cpp model/system/ks_balance.cpp)
BALANCE_STRESS_SOURCES := tb/unit/port_balance/balance_stress.cpp model/system/ks_balance.cpp

.PHONY: port_balance
TEST_TARGETS += port_balance

# Build the bench on the RTL and on planted copies of it. The plants of a
# numbered step of the rule must fail a property check of their own, whatever
# the model says. The window and hysteresis plants change the rule in ways
# that the properties can hide, so any failing check, the model comparison
# included, counts for them.
# $(1) build name, $(2) RTL file, $(3) extra Verilator options
define balance_build
( mkdir -p $(BALANCE)/$(1) && $(BALANCE_VERILATOR) $(3) -CFLAGS "$(BALANCE_CFLAGS)" --top-module ks_port_balance \
  -Mdir $(BALANCE)/$(1)/obj -o unit_port_balance $(2) $(BALANCE_SOURCES) > $(BALANCE)/$(1)/build.log 2>&1 \
  && echo ok > $(BALANCE)/$(1)/build.status || echo "does not build, see $(BALANCE)/$(1)/build.log" > $(BALANCE)/$(1)/build.status )
endef

BALANCE_PLANTS := skip extra split overlap window hysteresis

port_balance:
	@mkdir -p $(BALANCE) $(BALANCE_RESULTS)
	@rm -f $(BALANCE_RESULTS)/port_balance.result
	@echo "port_balance: building the bench and six planted copies"
	@sed "s/after_skip = !sent\[deciding\];/after_skip = 1'b0;/" rtl/ks_port_balance.sv > $(BALANCE)/planted_skip.sv
	@sed "s/extra_frame = free_choice && skip_bunched_span && !send_bunched_half;/extra_frame = 1'b0;/" \
	  rtl/ks_port_balance.sv > $(BALANCE)/planted_extra.sv
	@sed "s/choice = !deciding\[0\];/choice = 1'b1;/" rtl/ks_port_balance.sv > $(BALANCE)/planted_split.sv
	@sed "s/overlap_frame = free_choice && skip_bunched_overlap && !send_bunched_overlap;/overlap_frame = 1'b0;/" \
	  rtl/ks_port_balance.sv > $(BALANCE)/planted_overlap.sv
	@for plant in skip extra split overlap; do \
	  if cmp -s rtl/ks_port_balance.sv $(BALANCE)/planted_$$plant.sv; then echo "not planted" > $(BALANCE)/planted_$$plant.sv; fi; \
	done
	@$(call balance_build,rtl,rtl/ks_port_balance.sv,) & \
	$(call balance_build,skip,$(BALANCE)/planted_skip.sv,) & \
	$(call balance_build,extra,$(BALANCE)/planted_extra.sv,) & \
	$(call balance_build,split,$(BALANCE)/planted_split.sv,) & \
	$(call balance_build,overlap,$(BALANCE)/planted_overlap.sv,) & \
	$(call balance_build,window,rtl/ks_port_balance.sv,-GWINDOW=0) & \
	$(call balance_build,hysteresis,rtl/ks_port_balance.sv,-GHYSTERESIS=0) & \
	wait
	@echo "port_balance: running"
	@for build in rtl $(BALANCE_PLANTS); do \
	  if [ "$$(cat $(BALANCE)/$$build/build.status)" = ok ]; then \
	    timeout 300 $(BALANCE)/$$build/obj/unit_port_balance --result $(BALANCE)/$$build.result > $(BALANCE)/$$build.log 2>&1 \
	      || echo "port_balance-$$build-run fail exited with status $$?, see $(BALANCE)/$$build.log" >> $(BALANCE)/$$build.result; \
	  else echo "port_balance-$$build-build fail $$(cat $(BALANCE)/$$build/build.status)" > $(BALANCE)/$$build.result; fi; \
	done
	@cat $(BALANCE)/rtl.result > $(BALANCE_RESULTS)/port_balance.result
	@for build in $(BALANCE_PLANTS); do \
	  case $$build in window|hysteresis) kind=any;; *) kind=property;; esac; \
	  caught=$$(grep ' fail' $(BALANCE)/$$build.result | grep -v '^port_balance-' \
	    | if [ $$kind = property ]; then grep -v -- '-model fail'; else cat; fi | cut -d' ' -f1 | tr '\n' ' '); \
	  if grep -q "^port_balance-$$build-run fail\|^port_balance-$$build-build fail" $(BALANCE)/$$build.result; then \
	    echo "port_balance-plant-$$build fail the planted bench did not run"; \
	  elif [ -n "$$caught" ]; then echo "port_balance-plant-$$build pass caught by $$caught"; \
	  else echo "port_balance-plant-$$build fail no $$kind check failed"; fi >> $(BALANCE_RESULTS)/port_balance.result; \
	done
	@echo "port_balance: model stress, review cases and relock sweep"
	@rm -f $(BALANCE)/balance_stress
	@$(CXX) -O2 -std=c++17 -pthread -I model/system -I tb/bfm -I tb/unit/port_balance -o $(BALANCE)/balance_stress \
	  $(BALANCE_STRESS_SOURCES) > $(BALANCE)/stress_build.log 2>&1 \
	  || echo "port_balance-stress-build fail see $(BALANCE)/stress_build.log" >> $(BALANCE_RESULTS)/port_balance.result
	@if [ -x $(BALANCE)/balance_stress ]; then \
	  $(BALANCE)/balance_stress --runs 150 --periods 8000 --name port_balance-stress --result $(BALANCE)/stress.result; \
	  $(BALANCE)/balance_stress --runs 300 --periods 400 --relocks 3 --name port_balance-relock --result $(BALANCE)/relock.result; \
	  $(BALANCE)/balance_stress --cases review --name port_balance-case --result $(BALANCE)/cases.result; \
	  $(BALANCE)/balance_stress --sweep 50 --name port_balance-sweep --result $(BALANCE)/sweep.result; \
	  cat $(BALANCE)/stress.result $(BALANCE)/relock.result $(BALANCE)/cases.result $(BALANCE)/sweep.result \
	    >> $(BALANCE_RESULTS)/port_balance.result; \
	  $(BALANCE)/balance_stress --runs 20 --periods 8000 --plant no-extra --name port_balance-stress-plant \
	    --result $(BALANCE)/stress_plant.result > $(BALANCE)/stress_plant.log; \
	  if grep -q 'most-inside fail' $(BALANCE)/stress_plant.result; \
	  then echo "port_balance-stress-negative pass with extra frames suppressed four channels overlap"; \
	  else echo "port_balance-stress-negative fail suppressing extra frames went unnoticed"; fi >> $(BALANCE_RESULTS)/port_balance.result; \
	  $(BALANCE)/balance_stress --cases review --plant same-first --name port_balance-case-plant \
	    --result $(BALANCE)/cases_first.result > $(BALANCE)/cases_first.log; \
	  if grep -q 'r19_dec_reset fail' $(BALANCE)/cases_first.result; \
	  then echo "port_balance-case-negative-first pass with every first frame sent the dec reset case is rejected"; \
	  else echo "port_balance-case-negative-first fail every first frame sent went unnoticed"; fi >> $(BALANCE_RESULTS)/port_balance.result; \
	  $(BALANCE)/balance_stress --cases review --plant no-overlap --name port_balance-case-plant \
	    --result $(BALANCE)/cases_overlap.result > $(BALANCE)/cases_overlap.log; \
	  if grep -q 'relock_overlap fail' $(BALANCE)/cases_overlap.result; \
	  then echo "port_balance-case-negative-overlap pass without the overlap frame the relock case is rejected"; \
	  else echo "port_balance-case-negative-overlap fail a rule without the overlap frame went unnoticed"; fi >> $(BALANCE_RESULTS)/port_balance.result; \
	fi
	@echo "port_balance: $$(grep -c ' pass' $(BALANCE_RESULTS)/port_balance.result) passed, $$(grep -c ' fail' $(BALANCE_RESULTS)/port_balance.result) failed"
