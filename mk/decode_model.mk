# Decode chain model

DECODE_BUILD := $(BUILD)/decode_model
DECODE_CXX := g++ -std=c++17 -O2 -Wall -Wextra -Imodel/common -Imodel/encoder -Imodel/scenes -Imodel/decode
DECODE_LIB := $(DECODE_BUILD)/libks_decode.a
DECODE_LIB_OBJECTS := $(DECODE_BUILD)/obj/ks_decode.o $(DECODE_BUILD)/obj/ks_decode_tables.o
DECODE_HEADERS := $(wildcard model/decode/*.h model/common/*.h model/encoder/*.h model/scenes/*.h)
DECODE_ENCODER_LIB := $(BUILD)/encoder/libks_encoder.a

.PHONY: decode-model decode-tables decode-quality quality decode-model-test decode-rtl-test

$(DECODE_BUILD)/obj/ks_decode_tables.o: model/decode/ks_decode_tables.cpp $(DECODE_HEADERS)
	@mkdir -p $(dir $@)
	$(DECODE_CXX) -DKS_TABLE_DIR=\"$(abspath model/tables)\" -c $< -o $@

$(DECODE_BUILD)/obj/%.o: model/decode/%.cpp $(DECODE_HEADERS)
	@mkdir -p $(dir $@)
	$(DECODE_CXX) -pthread -c $< -o $@

$(DECODE_LIB): $(DECODE_LIB_OBJECTS)
	ar rcs $@ $^

$(DECODE_BUILD)/ks_quality: $(DECODE_BUILD)/obj/ks_quality.o $(DECODE_LIB) $(DECODE_ENCODER_LIB)
	$(DECODE_CXX) $^ -o $@

$(DECODE_BUILD)/ks_decode: $(DECODE_BUILD)/obj/ks_decode_tool.o $(DECODE_LIB)
	$(DECODE_CXX) $^ -o $@ -pthread

$(DECODE_BUILD)/ks_decode_test: $(DECODE_BUILD)/obj/ks_decode_test.o $(DECODE_LIB) $(DECODE_ENCODER_LIB)
	$(DECODE_CXX) $^ -o $@

decode-model: $(DECODE_LIB) $(DECODE_BUILD)/ks_decode $(DECODE_BUILD)/ks_quality

# Regenerate the ROM tables after a change to their generator
decode-tables:
	python3 model/tables/gen_tables.py

# Model checks on short fields; a failed build or run is recorded as a failed check.
# The test binary is compiled on its own so that it never races the library builds.
DECODE_TEST_SOURCES := model/decode/ks_decode_test.cpp model/decode/ks_decode.cpp model/decode/ks_decode_tables.cpp \
  model/encoder/ks_encoder.cpp model/scenes/ks_scene.cpp

TEST_TARGETS += decode-model-test
decode-model-test:
	@mkdir -p $(BUILD)/results $(DECODE_BUILD)/test
	@echo "decode-model-test: building"
	@result=$(BUILD)/results/decode_model.result; \
	if ! $(DECODE_CXX) -DKS_TABLE_DIR=\"$(abspath model/tables)\" $(DECODE_TEST_SOURCES) \
	    -o $(DECODE_BUILD)/test/ks_decode_test > $(DECODE_BUILD)/test/build.log 2>&1; then \
	  echo "decode-model-build fail see $(DECODE_BUILD)/test/build.log" > $$result; \
	else \
	  echo "decode-model-test: running checks"; \
	  timeout 300 $(DECODE_BUILD)/test/ks_decode_test tests/cases/scenes model/decode/quality_thresholds.txt > $$result; \
	  status=$$?; \
	  if [ $$status -gt 1 ] || ! grep -q " pass " $$result; then \
	    echo "decode-model-run fail exit status $$status" >> $$result; fi; \
	fi; \
	echo "decode-model-test: checking the tables against their generator"; \
	bash model/tables/check_tables.sh $(DECODE_BUILD)/test/tables > $(DECODE_BUILD)/test/tables.result; \
	cat $(DECODE_BUILD)/test/tables.result >> $$result; \
	if [ "$$(grep -c '^decode-tables' $(DECODE_BUILD)/test/tables.result)" != 5 ]; then \
	  echo "decode-tables-run fail the table checks stopped early, see $(DECODE_BUILD)/test/tables" >> $$result; fi; \
	cat $$result

# Decode RTL units against the model's stage dumps in Verilator. The encoder
# and decoder tools are compiled privately so that a parallel make never races
# their library builds.
DECODE_RTL_TEST := $(DECODE_BUILD)/rtl
DECODE_ENCODE_SOURCES := model/encoder/ks_encode.cpp model/encoder/ks_encoder.cpp model/scenes/ks_scene.cpp
DECODE_TOOL_SOURCES := model/decode/ks_decode_tool.cpp model/decode/ks_decode.cpp model/decode/ks_decode_tables.cpp

TEST_TARGETS += decode-rtl-test
decode-rtl-test:
	@mkdir -p $(BUILD)/results $(DECODE_RTL_TEST)/tools
	@echo "decode-rtl-test: building the encoder and decoder tools"
	@result=$(BUILD)/results/decode_rtl_test.result; \
	if $(DECODE_CXX) $(DECODE_ENCODE_SOURCES) -o $(DECODE_RTL_TEST)/tools/ks_encode > $(DECODE_RTL_TEST)/tools.log 2>&1 \
	  && $(DECODE_CXX) -pthread -DKS_TABLE_DIR=\"$(abspath model/tables)\" $(DECODE_TOOL_SOURCES) \
	    -o $(DECODE_RTL_TEST)/tools/ks_decode >> $(DECODE_RTL_TEST)/tools.log 2>&1; then \
	  bash tb/decode/run_decode_rtl.sh $(DECODE_RTL_TEST) $$result \
	    $(abspath $(DECODE_RTL_TEST))/tools/ks_encode $(abspath $(DECODE_RTL_TEST))/tools/ks_decode \
	    || echo "decode-rtl-test-run fail the runner stopped" >> $$result; \
	else echo "decode-rtl-tools fail see $(DECODE_RTL_TEST)/tools.log" > $$result; cat $$result; fi

# Full-size decode quality against the committed thresholds
DECODE_RESULTS := $(BUILD)/results

decode-quality: decode-model
	@mkdir -p $(DECODE_BUILD)/quality $(DECODE_RESULTS)
	python3 model/decode/quality.py --tool $(DECODE_BUILD)/ks_quality --report $(DECODE_BUILD)/quality/report.txt \
	  --result $(DECODE_RESULTS)/decode_quality.result

quality: decode-quality

RELEASE_TARGETS += decode-quality
