# Unit benches of the crossbar, the TAP, the skid buffer and the result read-out

UNIT_THREADS ?= 4

ifndef SIM
include tools/tools.mk
endif

.PHONY: unit-sims unit-test

unit-sims unit-test: override THREADS = $(UNIT_THREADS)

unit-sims:
	$(PYTHON) scripts/unit_sim.py --simulator "$(SIM) $(SIM_FLAGS)" --out build/unit

# Each bench against a design with the fault it is written for
unit-test:
	UNIT_SIMULATOR="$(SIM) $(SIM_FLAGS)" $(PYTHON) -m pytest -q tests/test_unit_sim.py
