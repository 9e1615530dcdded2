# Gate-level simulations of the routed netlists

PYTHON ?= python3
GSIM_THREADS ?= 4
GSIM_OUT ?= build/gsim
GSIM_TIMEOUT ?= 900

ifndef SIM
include tools/tools.mk
endif

GSIM_RUN = $(PYTHON) scripts/gatesim.py --simulator "$(SIM) $(SIM_FLAGS)" --out $(GSIM_OUT) --timeout $(GSIM_TIMEOUT)

.PHONY: scan-sim bist-sim xcheck-sim gate-sims gatesim-test eco-gate-sims

# The simulator runs on a fixed number of threads
scan-sim bist-sim xcheck-sim gate-sims gatesim-test eco-gate-sims: override THREADS = $(GSIM_THREADS)

# Each reads build/vrc_top/final.v and build/vrc_part/final.v, which make netlists writes
scan-sim:
	$(GSIM_RUN) scan

bist-sim:
	$(GSIM_RUN) bist

xcheck-sim:
	$(GSIM_RUN) xcheck

gate-sims:
	$(GSIM_RUN) scan bist xcheck

# The ECO 1 top's netlist with the release partition, on the ECO's copy of the testbenches.
# Point ECO_BUILD and RELEASE_BUILD at other folders to simulate a copy.
ECO_BUILD ?= build/vrc_top_eco1
RELEASE_BUILD ?= build
ECO_SRC ?= build/eco1/src
ECO_GSIM_OUT ?= build/gsim_eco1

eco-gate-sims: $(ECO_SRC)/.patched
	$(PYTHON) scripts/gatesim.py --simulator "$(SIM) $(SIM_FLAGS)" --out $(ECO_GSIM_OUT) --timeout $(GSIM_TIMEOUT) \
	  --top-netlist $(ECO_BUILD)/final.v --part-netlist $(RELEASE_BUILD)/vrc_part/final.v --benches $(ECO_SRC)/tb scan bist xcheck

# Checks of the generators and testbenches on small netlists
gatesim-test:
	GATESIM_SIMULATOR="$(SIM) $(SIM_FLAGS)" $(PYTHON) -m pytest -q tests/test_gatesim.py
