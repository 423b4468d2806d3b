# kingsnake-csi

BUILD ?= build
export BUILD

TEST_TARGETS :=
MODEL_TARGETS :=
RELEASE_TARGETS :=

.PHONY: all test model release clean
all: test

# Stamps of the expensive stages. A stage's stamp holds a hash of its inputs'
# content and settings and is rewritten only when that hash changes, so a
# checkout laid anew over a kept build folder redoes only what changed.
STAMP := python3 scripts/stamp.py

.PHONY: stamp-check
stamp-check:

include $(sort $(wildcard mk/*.mk))

test:
	@rm -rf $(BUILD)/results && mkdir -p $(BUILD)/results
	@$(MAKE) -k $(TEST_TARGETS) || echo "make fail one or more test targets stopped with an error" > $(BUILD)/results/make.result
	@python3 scripts/summary.py $(BUILD)/results

model: $(MODEL_TARGETS)

# Every check of the test command and every full-size run, then the report
release:
	@rm -rf $(BUILD)/results && mkdir -p $(BUILD)/results
	@$(MAKE) -k $(TEST_TARGETS) $(RELEASE_TARGETS) || echo "make fail one or more release targets stopped with an error" > $(BUILD)/results/make.result
	@python3 scripts/release_report.py $(BUILD) --out $(BUILD)/release/report.md

clean:
	rm -rf $(BUILD)/*
