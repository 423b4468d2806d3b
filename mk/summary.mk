# Test summary self-test

TEST_TARGETS += summary-selftest

# An unlisted fail, an unparsed line and an empty folder must each fail the
# summary, a listed miss alone must not, and a listed miss that passes must be
# named
.PHONY: summary-selftest
summary-selftest:
	@mkdir -p $(BUILD)/summary/fail $(BUILD)/summary/parse $(BUILD)/summary/empty $(BUILD)/summary/miss \
	  $(BUILD)/summary/stale $(BUILD)/results
	@echo "demo_check fail planted" > $(BUILD)/summary/fail/demo.result
	@echo "demo_check maybe" > $(BUILD)/summary/parse/demo.result
	@printf 'demo_miss fail planted\n' > $(BUILD)/summary/miss/demo.result
	@printf 'demo_miss pass planted\n' > $(BUILD)/summary/stale/demo.result
	@printf 'demo_miss planted for the self-test\n' > $(BUILD)/summary/misses.txt
	@ok=1; \
	python3 scripts/summary.py $(BUILD)/summary/fail > /dev/null && ok=0; \
	python3 scripts/summary.py $(BUILD)/summary/parse > /dev/null && ok=0; \
	python3 scripts/summary.py $(BUILD)/summary/empty > /dev/null && ok=0; \
	python3 scripts/summary.py $(BUILD)/summary/miss $(BUILD)/summary/misses.txt > /dev/null || ok=0; \
	python3 scripts/summary.py $(BUILD)/summary/miss /dev/null > /dev/null && ok=0; \
	python3 scripts/summary.py $(BUILD)/summary/stale $(BUILD)/summary/misses.txt \
	  | grep -q "^listed miss demo_miss passed: remove it from tests/known_misses.txt" || ok=0; \
	if [ $$ok = 1 ]; then echo "summary-selftest pass unlisted fail, unparsed line and no results are refused, a listed miss is not, a listed miss that passed is named"; \
	else echo "summary-selftest fail the summary accepted a bad results folder or refused a listed miss"; fi \
	  > $(BUILD)/results/summary_selftest.result
	@cat $(BUILD)/results/summary_selftest.result
