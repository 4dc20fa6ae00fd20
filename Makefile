# crossbill-upc build and check targets

SIGNOFF_CONFIG := signoff/crossbill_upc.toml
PYTHON ?= python3

.PHONY: all model model-check bench mutants early ci signoff

all: place

-include flow/flow.mk
-include flow/backend.mk
-include flow/views.mk

# reference model and generated test cases
model:
	$(PYTHON) model/hash_matrices.py
	$(PYTHON) model/generate_cases.py

# the rows must hold every plain set of 1,024 connections; the old rows must not
model-check: model
	$(PYTHON) model/hash_fit_check.py rtl/upc_hash_pkg.sv
	$(PYTHON) model/hash_fit_check.py tests/cases/hash_rows_rank26.sv | grep "^FAIL [0-9]* faults$$"
	git diff --exit-code -- rtl/upc_hash_pkg.sv doc/hash_matrices.rst tests/cases

# function checks that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# every cell's header read in the bench runs against the admission rules,
# and the same check on its tightened bounds, where it must fail
.PHONY: admission-check admission-check-cases
admission-check:
	bash scripts/admission_check.sh

admission-check-cases:
	bash scripts/admission_check.sh --bad-input

# one-line faults that the bench must catch, and one that it cannot see,
# where the check must fail
.PHONY: named-mutants named-mutants-cases
named-mutants:
	bash scripts/named_mutants.sh

named-mutants-cases:
	bash scripts/named_mutants.sh --bad-input

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh
