# Own checks of the routed design
# The Makefile includes this file and gives PYTHON, PNR, PNR_FLAGS and FORCE. The checks judge
# the levels as they stand under build/ and never rebuild the layout: an input that is missing
# fails the check that needs it.

CHECKS := build/checks
CHECK_THREADS ?= 4
CHECK_MODES := func shift capture mbist
CHECK_CORNERS := SS FF
CHECK_SESSIONS := $(foreach mode,$(CHECK_MODES),$(addprefix $(mode)_,$(CHECK_CORNERS)))

.PHONY: own-checks flat-timing clock-check layout-figures own-checks-test check-netlists

# Write a routed level's netlist from its final database where none exists or it is older
check-netlists:
	@mkdir -p $(CHECKS)
	@for level in vrc_part vrc_top; do \
	  if [ -s build/$$level/final.odb ] && ! [ build/$$level/final.v -nt build/$$level/final.odb ]; then \
	    echo "$$level: netlist from final.odb"; \
	    env LEVEL=$$level OUT=build/$$level THREADS=$(CHECK_THREADS) $(PNR) $(PNR_FLAGS) flow/netlist.tcl \
	      > $(CHECKS)/netlist_$$level.log 2>&1 || \
	      { tail -n 20 $(CHECKS)/netlist_$$level.log; rm -f build/$$level/final.v; echo "$$level: no netlist"; }; \
	  fi; \
	done

# One timer session for each script, mode and corner. A session that fails leaves its log and
# exit status but no summary, so that the verdict fails.
define flat_session
$(CHECKS)/$(1)/$(2).txt: FORCE | check-netlists
	@mkdir -p $$(@D)
	@echo "$(1): $(2)"
	@rm -f $$@ $$(@D)/$(2).status
	@env MODE=$(firstword $(subst _, ,$(2))) CORNER=$(lastword $(subst _, ,$(2))) OUT=$$(@D) \
	  $$(PNR) $$(PNR_FLAGS) scripts/$(1).tcl > $$(@D)/$(2).log 2>&1; \
	  status=$$$$?; echo $$$$status > $$(@D)/$(2).status; \
	  if [ $$$$status -ne 0 ]; then tail -n 20 $$(@D)/$(2).log; echo "$(1): $(2) ended with status $$$$status, see $$(@D)/$(2).log"; fi
endef
$(foreach script,flat_timing clock_tree,$(foreach session,$(CHECK_SESSIONS),$(eval $(call flat_session,$(script),$(session)))))

FLAT_TIMING_SESSIONS := $(CHECK_SESSIONS:%=$(CHECKS)/flat_timing/%.txt)
CLOCK_TREE_SESSIONS := $(CHECK_SESSIONS:%=$(CHECKS)/clock_tree/%.txt)
$(FLAT_TIMING_SESSIONS) $(CLOCK_TREE_SESSIONS) check-netlists own-checks-test: THREADS = $(CHECK_THREADS)

# Run a verdict script, keeping what it prints and its exit status beside the sessions
define check_verdict
@mkdir -p $(CHECKS); { $(PYTHON) $(2); echo $$? > $(CHECKS)/$(1).status; } | tee $(CHECKS)/$(1).txt; exit $$(cat $(CHECKS)/$(1).status)
endef
FLAT_TIMING_VERDICT := scripts/flat_timing.py $(CHECKS)/flat_timing
CLOCK_TREE_VERDICT := scripts/clock_tree.py $(CHECKS)/clock_tree
LAYOUT_FIGURES_VERDICT := scripts/layout_figures.py

# Setup and hold of the flat block in every mode and corner
flat-timing: $(FLAT_TIMING_SESSIONS)
	$(call check_verdict,flat_timing,$(FLAT_TIMING_VERDICT))

# Insertion and skew of the core clock, and clock-path slew in every mode and corner
clock-check: $(CLOCK_TREE_SESSIONS)
	$(call check_verdict,clock_tree,$(CLOCK_TREE_VERDICT))

# Utilization, SLVT share, scan chains and lockups on the routed DEF
layout-figures:
	$(call check_verdict,layout_figures,$(LAYOUT_FIGURES_VERDICT))

# Every check runs whatever the others give, and the last line counts them
own-checks: $(FLAT_TIMING_SESSIONS) $(CLOCK_TREE_SESSIONS)
	-$(call check_verdict,flat_timing,$(FLAT_TIMING_VERDICT))
	-$(call check_verdict,clock_tree,$(CLOCK_TREE_VERDICT))
	-$(call check_verdict,layout_figures,$(LAYOUT_FIGURES_VERDICT))
	@failed=0; \
	for name in flat_timing clock_tree layout_figures; do \
	  if [ "$$(cat $(CHECKS)/$$name.status)" = 0 ]; then echo "== $$name: pass"; else echo "== $$name: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$((3 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# The checks' own tests, on small made-up inputs
own-checks-test:
	PNR="$(PNR) $(PNR_FLAGS)" $(PYTHON) -m pytest -q tests/test_flat_timing.py tests/test_clock_tree.py tests/test_layout_figures.py
