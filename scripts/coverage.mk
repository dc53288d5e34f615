COVERAGE_DIR ?= build/coverage
COVERAGE_THRESHOLD ?= 90
COVERAGE_JOBS ?= 4
COVERAGE_TESTS ?= workload latency partition races flood aging evict_stall power resets registers starvation test_mode
COVERAGE_EXCLUSIONS := tests/coverage/exclusions.txt

.PHONY: coverage coverage-bad

coverage:
	scripts/coverage_run.sh $(COVERAGE_DIR) $(COVERAGE_DIR)/runs $(COVERAGE_JOBS) $(COVERAGE_TESTS)
	python3 scripts/coverage_report.py $(COVERAGE_DIR)/runs/merged.dat --exclusions $(COVERAGE_EXCLUSIONS) \
	  --threshold $(COVERAGE_THRESHOLD) --uncovered $(COVERAGE_DIR)/uncovered.txt

# bad case, one short run
coverage-bad:
	scripts/coverage_run.sh $(COVERAGE_DIR) $(COVERAGE_DIR)/runs_bad $(COVERAGE_JOBS) registers
	python3 scripts/coverage_report.py $(COVERAGE_DIR)/runs_bad/merged.dat --exclusions $(COVERAGE_EXCLUSIONS) \
	  --threshold $(COVERAGE_THRESHOLD) --uncovered $(COVERAGE_DIR)/uncovered_bad.txt > $(COVERAGE_DIR)/report_bad.txt; \
	  status=$$?; cat $(COVERAGE_DIR)/report_bad.txt; test $$status = 1 && grep -q ' FAIL$$' $(COVERAGE_DIR)/report_bad.txt
