# Reference model: self-checks, schedule report and the testbench's case files
PYTHON ?= python3

.PHONY: model
model:
	$(PYTHON) -B model/check_model.py
	$(PYTHON) -B model/cycle_model.py --report model/schedule_report.txt
	$(PYTHON) -B model/gen_cases.py --out tests/cases
