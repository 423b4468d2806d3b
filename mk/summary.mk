# Test summary self-test

TEST_TARGETS += summary-selftest

# An unlisted fail, an unparsed line, an empty folder and a listed miss given
# as a pattern must each fail the summary, a listed miss alone must not, and a
# listed miss that passes must be named
.PHONY: summary-selftest
summary-selftest:
	@mkdir -p $(BUILD)/summary/fail $(BUILD)/summary/parse $(BUILD)/summary/empty $(BUILD)/summary/miss \
	  $(BUILD)/summary/stale $(BUILD)/results
	@echo "demo_check fail planted" > $(BUILD)/summary/fail/demo.result
	@echo "demo_check maybe" > $(BUILD)/summary/parse/demo.result
	@printf 'demo_miss fail planted\n' > $(BUILD)/summary/miss/demo.result
	@printf 'demo_miss pass planted\n' > $(BUILD)/summary/stale/demo.result
	@printf 'demo_miss planted for the self-test\n' > $(BUILD)/summary/misses.txt
	@printf 'demo_mis* planted for the self-test\n' > $(BUILD)/summary/patterns.txt
	@ok=1; \
	python3 scripts/summary.py $(BUILD)/summary/fail > /dev/null && ok=0; \
	python3 scripts/summary.py $(BUILD)/summary/parse > /dev/null && ok=0; \
	python3 scripts/summary.py $(BUILD)/summary/empty > /dev/null && ok=0; \
	python3 scripts/summary.py $(BUILD)/summary/miss $(BUILD)/summary/misses.txt > /dev/null || ok=0; \
	python3 scripts/summary.py $(BUILD)/summary/miss /dev/null > /dev/null && ok=0; \
	python3 scripts/summary.py $(BUILD)/summary/miss $(BUILD)/summary/patterns.txt > /dev/null && ok=0; \
	python3 scripts/summary.py $(BUILD)/summary/miss $(BUILD)/summary/patterns.txt \
	  | grep "^FAIL known misses: demo_mis\* is a pattern" > /dev/null || ok=0; \
	python3 scripts/summary.py $(BUILD)/summary/stale $(BUILD)/summary/misses.txt \
	  | grep "^listed miss demo_miss passed: remove it from tests/known_misses.txt" > /dev/null || ok=0; \
	if [ $$ok = 1 ]; then echo "summary-selftest pass unlisted fail, unparsed line, no results and a listed pattern are refused, a listed miss is not, a listed miss that passed is named"; \
	else echo "summary-selftest fail the summary accepted a bad results folder or refused a listed miss"; fi \
	  > $(BUILD)/results/summary_selftest.result
	@cat $(BUILD)/results/summary_selftest.result

# The release report on a planted build folder must refuse a listed pattern
# and tell how far a run got before its time limit stopped it
REPORT_TEST := $(BUILD)/summary/report

.PHONY: release-report-selftest
TEST_TARGETS += release-report-selftest

release-report-selftest:
	@rm -rf $(REPORT_TEST) && mkdir -p $(REPORT_TEST)/results $(BUILD)/results
	@echo "summary: release report self-test"
	@printf 'demo: 1.0 ms, 10 and 12 packets on ports A and B\ndemo: 2.0 ms, 20 and 24 packets on ports A and B\n' \
	  > $(REPORT_TEST)/stopped.log
	@printf 'demo: testbench up\n' > $(REPORT_TEST)/silent.log
	@printf 'demo_miss fail planted\ndemo_stopped fail exited with status 124, see %s\ndemo_silent fail exited with status 124, see %s\n' \
	  $(REPORT_TEST)/stopped.log $(REPORT_TEST)/silent.log > $(REPORT_TEST)/results/demo.result
	@printf 'demo_mis* planted for the self-test\n' > $(REPORT_TEST)/patterns.txt
	@python3 scripts/release_report.py $(REPORT_TEST) --out $(REPORT_TEST)/report.md \
	  --misses $(REPORT_TEST)/patterns.txt > $(REPORT_TEST)/report.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] \
	   && grep -q '^| known misses | fail | demo_mis\* is a pattern' $(REPORT_TEST)/report.md \
	   && grep -q '^| demo_miss | fail |' $(REPORT_TEST)/report.md \
	   && grep -q 'stopped by its time limit at 2.0 ms of simulated time' $(REPORT_TEST)/report.md \
	   && grep -q 'stopped by its time limit, simulated time reached unknown' $(REPORT_TEST)/report.md; \
	then echo "release-report-selftest pass a listed pattern is refused, a stopped run shows 2.0 ms reached, a run without progress shows it unknown"; \
	else echo "release-report-selftest fail the report accepted a listed pattern or left out how far a stopped run got, see $(REPORT_TEST)/report.md"; fi \
	  > $(BUILD)/results/release_report_selftest.result
	@cat $(BUILD)/results/release_report_selftest.result
