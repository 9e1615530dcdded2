# Gate-level simulations of the routed netlists

PYTHON ?= python3
GSIM_THREADS ?= 4
GSIM_OUT ?= build/gsim
GSIM_TIMEOUT ?= 900

ifndef SIM
include tools/tools.mk
endif

GSIM_RUN = $(PYTHON) scripts/gatesim.py --simulator "$(SIM) $(SIM_FLAGS)" --out $(GSIM_OUT) --timeout $(GSIM_TIMEOUT)

.PHONY: scan-sim bist-sim xcheck-sim gate-sims gatesim-test

# The simulator runs on a fixed number of threads
scan-sim bist-sim xcheck-sim gate-sims gatesim-test: override THREADS = $(GSIM_THREADS)

# Each reads build/vrc_top/final.v and build/vrc_part/final.v, which make netlists writes
scan-sim:
	$(GSIM_RUN) scan

bist-sim:
	$(GSIM_RUN) bist

xcheck-sim:
	$(GSIM_RUN) xcheck

gate-sims:
	$(GSIM_RUN) scan bist xcheck

# Checks of the generators and testbenches on small netlists
gatesim-test:
	GATESIM_SIMULATOR="$(SIM) $(SIM_FLAGS)" $(PYTHON) -m pytest -q tests/test_gatesim.py
