# Reference model: self-checks, schedule reports and the testbench's case files
PYTHON ?= python3
DROP_CASES := tests/cases/drop
DROP_CASES_BUILD := build/model/drop_cases

.PHONY: model model-drop drop-cases

model:
	$(PYTHON) -B model/check_model.py
	$(PYTHON) -B model/cycle_model.py --report model/schedule_report.txt
	$(PYTHON) -B model/gen_cases.py --out tests/cases
	$(MAKE) --no-print-directory model-drop

# The drop's cases are written to the build folder and must equal the
# committed ones; drop-cases replaces the committed files.
model-drop:
	$(PYTHON) -B model/check_drop.py
	$(PYTHON) -B model/cycle_model.py --drop --report model/schedule_report_drop.txt
	rm -rf $(DROP_CASES_BUILD)
	$(PYTHON) -B model/gen_cases.py --revision drop --out $(DROP_CASES_BUILD)
	@diff -r -q $(DROP_CASES_BUILD) $(DROP_CASES) \
	  || (echo "FAIL model-drop: $(DROP_CASES) differs from the generator's output (make drop-cases)"; exit 1)

drop-cases:
	$(PYTHON) -B model/gen_cases.py --revision drop --out $(DROP_CASES)
