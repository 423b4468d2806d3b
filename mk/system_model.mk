# System model: frame timer, de-interlacer, line SRAM entries, per-channel packets

SYSTEM_BUILD := $(BUILD)/system_model
SYSTEM_CXX := g++ -std=c++17 -O2 -Wall -Wextra -Imodel/common -Imodel/encoder -Imodel/decode -Imodel/system
SYSTEM_LIB_SOURCES := model/system/ks_frame_timer.cpp model/system/ks_deinterlacer.cpp model/system/ks_channel.cpp \
	model/system/ks_balance.cpp
SYSTEM_HEADERS := $(wildcard model/system/*.h model/common/*.h model/encoder/*.h model/decode/*.h)
SYSTEM_LIB := $(SYSTEM_BUILD)/libks_system.a
ENCODER_OBJECT := $(SYSTEM_BUILD)/obj/ks_encoder.o
KS_MODEL := $(SYSTEM_BUILD)/ks_model

.PHONY: system_model system_model_tool ks-model ks-model-release

$(SYSTEM_LIB): $(SYSTEM_LIB_SOURCES) $(SYSTEM_HEADERS)
	@mkdir -p $(SYSTEM_BUILD)/obj
	@for source in $(SYSTEM_LIB_SOURCES); do \
	  $(SYSTEM_CXX) -c $$source -o $(SYSTEM_BUILD)/obj/$$(basename $$source .cpp).o || exit 1; done
	ar rcs $@ $(patsubst model/system/%.cpp,$(SYSTEM_BUILD)/obj/%.o,$(SYSTEM_LIB_SOURCES))

$(ENCODER_OBJECT): model/encoder/ks_encoder.cpp $(SYSTEM_HEADERS)
	@mkdir -p $(SYSTEM_BUILD)/obj
	$(SYSTEM_CXX) -c $< -o $@

$(KS_MODEL): model/system/ks_model.cpp $(SYSTEM_LIB) $(ENCODER_OBJECT) $(DECODE_BUILD)/libks_decode.a
	$(SYSTEM_CXX) $< $(SYSTEM_LIB) $(ENCODER_OBJECT) $(DECODE_BUILD)/libks_decode.a -o $@

ks-model: $(KS_MODEL)
MODEL_TARGETS += ks-model

# Unit tests of the timer rules, blend arithmetic, pattern, port filter and timestamp
system_model:
	@mkdir -p $(SYSTEM_BUILD) $(BUILD)/results
	@echo "system model: unit tests"
	@rm -f $(BUILD)/results/system_model.result
	@if $(MAKE) --no-print-directory $(SYSTEM_LIB) $(ENCODER_OBJECT) $(DECODE_BUILD)/libks_decode.a > $(SYSTEM_BUILD)/build.log 2>&1 && \
	    $(SYSTEM_CXX) model/system/test_system_model.cpp $(SYSTEM_LIB) $(ENCODER_OBJECT) $(DECODE_BUILD)/libks_decode.a \
	      -o $(SYSTEM_BUILD)/test_system_model >> $(SYSTEM_BUILD)/build.log 2>&1; then \
	  timeout 300 $(SYSTEM_BUILD)/test_system_model $(BUILD)/results/system_model.result > $(SYSTEM_BUILD)/test.log 2>&1 \
	    || echo "system_model fail exited with status $$?, see $(SYSTEM_BUILD)/test.log" >> $(BUILD)/results/system_model.result; \
	  tail -1 $(SYSTEM_BUILD)/test.log; \
	else echo "system_model fail does not build, see $(SYSTEM_BUILD)/build.log" > $(BUILD)/results/system_model.result; fi
	@test -s $(BUILD)/results/system_model.result || echo "system_model fail no checks recorded" > $(BUILD)/results/system_model.result

# The tool on short fields: every channel sends frames with start and end paired
system_model_tool:
	@mkdir -p $(SYSTEM_BUILD)/tool $(BUILD)/results
	@echo "system model: ks_model on short fields"
	@if $(MAKE) --no-print-directory $(KS_MODEL) > $(SYSTEM_BUILD)/tool_build.log 2>&1 && \
	    timeout 300 $(KS_MODEL) --active-lines 8 --frames 12 --ppm 1=100 --ppm 2=-100 --absent 3 \
	      --out $(SYSTEM_BUILD)/tool > $(SYSTEM_BUILD)/tool.log 2>&1; then \
	  python3 model/system/check_streams.py $(SYSTEM_BUILD)/tool 16; \
	else echo "system_model_tool fail does not build or run, see $(SYSTEM_BUILD)/tool.log"; fi \
	  > $(BUILD)/results/system_model_tool.result
	@cat $(BUILD)/results/system_model_tool.result

TEST_TARGETS += system_model system_model_tool

# Full-size frames of four cameras with drift, timed
ks-model-release: $(KS_MODEL)
	@mkdir -p $(SYSTEM_BUILD)/release $(BUILD)/results
	@echo "system model: 8 full-size frames on four channels"
	@start=$$(date +%s); \
	if $(KS_MODEL) --frames 8 --ppm 0=100 --ppm 1=-100 --ppm 2=50 --noise 3=2 \
	     --out $(SYSTEM_BUILD)/release > $(SYSTEM_BUILD)/release.log 2>&1; then \
	  python3 model/system/check_streams.py $(SYSTEM_BUILD)/release 720 | sed "s/^/release_/"; \
	  echo "ks_model_release_time pass $$(( $$(date +%s) - start )) s for 8 frames"; \
	else echo "ks_model_release fail see $(SYSTEM_BUILD)/release.log"; fi > $(BUILD)/results/ks_model_release.result
	@cat $(BUILD)/results/ks_model_release.result

RELEASE_TARGETS += ks-model-release
