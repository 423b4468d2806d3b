# Documentation: every chapter built by docutils, the table of contents

.PHONY: docs
TEST_TARGETS += docs

docs:
	@mkdir -p $(BUILD)/docs $(BUILD)/results
	@rm -f $(BUILD)/results/docs.result
	@echo "docs: checking doc/"
	@python3 scripts/doc_check.py --result $(BUILD)/results/docs.result > $(BUILD)/docs/check.log 2>&1 \
	  || echo "docs fail the check stopped, see $(BUILD)/docs/check.log" >> $(BUILD)/results/docs.result
	@test -s $(BUILD)/results/docs.result || echo "docs fail no checks recorded" > $(BUILD)/results/docs.result
	@tail -1 $(BUILD)/docs/check.log
