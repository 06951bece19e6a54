# Testbench cases

CASES_DIR := tests/cases
CASES_SOURCES := model/shaoxing_bft.py model/make_cases.py

.PHONY: cases model-test

# Regenerate every case folder and the case list
cases: $(CASES_SOURCES)
	python3 -m model.make_cases --output $(CASES_DIR)

# Run the model's self-test against the case folder
model-test:
	python3 -m pytest model -q --cases $(CASES_DIR)
