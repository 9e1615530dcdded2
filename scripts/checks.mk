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

# ECO 1 top
# The same checks on the ECO database with the release partition, and the release top's flat
# timing beside them for the figures before and after. Point ECO_BUILD and RELEASE_BUILD at
# other folders to check a copy.
ECO_BUILD ?= build/vrc_top_eco1
RELEASE_BUILD ?= build
ECO_CHECKS ?= $(CHECKS)/eco1
ECO_FINAL_LOG ?= $(ECO_BUILD)/final.log
ECO_PART_INPUTS = PART_NETLIST=$(RELEASE_BUILD)/vrc_part/final.v PART_SPEF=$(RELEASE_BUILD)/vrc_part/final.spef
ECO_INPUTS_eco1 = TOP_NETLIST=$(ECO_BUILD)/final.v TOP_SPEF=$(ECO_BUILD)/final.spef $(ECO_PART_INPUTS)
ECO_INPUTS_release = TOP_NETLIST=$(RELEASE_BUILD)/vrc_top/final.v TOP_SPEF=$(RELEASE_BUILD)/vrc_top/final.spef $(ECO_PART_INPUTS)

.PHONY: eco-checks eco-flat-timing eco-clock-check eco-layout-figures

# One session for each folder, script, design and session, as for the release levels
define eco_session
$(ECO_CHECKS)/$(1)/$(4).txt: FORCE
	@mkdir -p $$(@D)
	@echo "eco1 $(1): $(4)"
	@rm -f $$@ $$(@D)/$(4).status
	@env MODE=$(firstword $(subst _, ,$(4))) CORNER=$(lastword $(subst _, ,$(4))) OUT=$$(@D) $$(ECO_INPUTS_$(3)) \
	  $$(PNR) $$(PNR_FLAGS) scripts/$(2).tcl > $$(@D)/$(4).log 2>&1; \
	  status=$$$$?; echo $$$$status > $$(@D)/$(4).status; \
	  if [ $$$$status -ne 0 ]; then tail -n 20 $$(@D)/$(4).log; echo "eco1 $(1): $(4) ended with status $$$$status, see $$(@D)/$(4).log"; fi
endef
ECO_CHECK_SETS := flat_timing:flat_timing:eco1 clock_tree:clock_tree:eco1 release_timing:flat_timing:release
$(foreach set,$(ECO_CHECK_SETS),$(foreach session,$(CHECK_SESSIONS),$(eval $(call eco_session,$(word 1,$(subst :, ,$(set))),$(word 2,$(subst :, ,$(set))),$(word 3,$(subst :, ,$(set))),$(session)))))

ECO_FLAT_TIMING_SESSIONS := $(CHECK_SESSIONS:%=$(ECO_CHECKS)/flat_timing/%.txt)
ECO_CLOCK_TREE_SESSIONS := $(CHECK_SESSIONS:%=$(ECO_CHECKS)/clock_tree/%.txt)
ECO_RELEASE_SESSIONS := $(CHECK_SESSIONS:%=$(ECO_CHECKS)/release_timing/%.txt)
$(ECO_FLAT_TIMING_SESSIONS) $(ECO_CLOCK_TREE_SESSIONS) $(ECO_RELEASE_SESSIONS): THREADS = $(CHECK_THREADS)

define eco_verdict
@mkdir -p $(ECO_CHECKS); { $(PYTHON) $(2); echo $$? > $(ECO_CHECKS)/$(1).status; } | tee $(ECO_CHECKS)/$(1).txt; exit $$(cat $(ECO_CHECKS)/$(1).status)
endef
ECO_FLAT_TIMING_VERDICT = scripts/flat_timing.py $(ECO_CHECKS)/flat_timing --merge --before $(ECO_CHECKS)/release_timing
ECO_CLOCK_TREE_VERDICT = scripts/clock_tree.py $(ECO_CHECKS)/clock_tree
ECO_LAYOUT_FIGURES_VERDICT = scripts/layout_figures.py --part $(RELEASE_BUILD)/vrc_part/final.def \
  --part-log $(RELEASE_BUILD)/vrc_part/final.log --part-cells $(RELEASE_BUILD)/vrc_part/reports/final_cells.json \
  --top $(ECO_BUILD)/final.def --top-cells $(ECO_BUILD)/reports/final_cells.json --top-log $(ECO_FINAL_LOG)

# Setup and hold in every mode and corner, and the worst path into the merge before and after
eco-flat-timing: $(ECO_FLAT_TIMING_SESSIONS) $(ECO_RELEASE_SESSIONS)
	$(call eco_verdict,flat_timing,$(ECO_FLAT_TIMING_VERDICT))

# The top's share at the partition clock pins, insertion, skew and clock-path slew
eco-clock-check: $(ECO_CLOCK_TREE_SESSIONS)
	$(call eco_verdict,clock_tree,$(ECO_CLOCK_TREE_VERDICT))

# Utilization, SLVT share, scan chains and lockups
eco-layout-figures:
	$(call eco_verdict,layout_figures,$(ECO_LAYOUT_FIGURES_VERDICT))

# Every check runs whatever the others give, and the last line counts them
eco-checks: $(ECO_FLAT_TIMING_SESSIONS) $(ECO_RELEASE_SESSIONS) $(ECO_CLOCK_TREE_SESSIONS)
	@echo "eco1: checks of $(ECO_BUILD) with the partition of $(RELEASE_BUILD), results in $(ECO_CHECKS)"
	-$(call eco_verdict,flat_timing,$(ECO_FLAT_TIMING_VERDICT))
	-$(call eco_verdict,clock_tree,$(ECO_CLOCK_TREE_VERDICT))
	-$(call eco_verdict,layout_figures,$(ECO_LAYOUT_FIGURES_VERDICT))
	@failed=0; \
	for name in flat_timing clock_tree layout_figures; do \
	  if [ "$$(cat $(ECO_CHECKS)/$$name.status)" = 0 ]; then echo "== eco1 $$name: pass"; else echo "== eco1 $$name: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$((3 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# The release bench, unpatched, on the ECO's RTL. Its apb run expects pslverr at 0x034, which
# ECO 1 maps, so that run fails on purpose; the target fails with it and names the known miss.
ECO_SRC ?= build/eco1/src
LEGACY_BENCH ?= build/bench_eco1_legacy
LEGACY_KNOWN_MISS := apb
LEGACY_KNOWN_ERRORS := unmapped read: pslverr 0, expected 1|unmapped write: pslverr 0, expected 1

.PHONY: eco-legacy-bench

$(LEGACY_BENCH)/bench.sha256: $(ECO_SRC)/.patched FORCE
	$(call digest,$(RTL_eco1) $(BENCH_FILES) $(wildcard models/*.sv),$(BENCH_TOP))

$(LEGACY_BENCH)/$(BENCH_TOP): $(LEGACY_BENCH)/bench.sha256
	$(call logged,eco1 legacy bench: build,$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module $(BENCH_TOP) -Mdir $(LEGACY_BENCH)/obj -o ../$(BENCH_TOP) $(RTL_eco1) $(wildcard models/*.sv) $(BENCH_FILES),$(LEGACY_BENCH)/build.log)

eco-legacy-bench: $(LEGACY_BENCH)/$(BENCH_TOP)
	@echo "eco1 legacy bench: $(BENCH_FILES) on the RTL of $(ECO_SRC)"
	@rm -f $(LEGACY_BENCH)/summary.txt
	@passed=0; failed=0; known=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(LEGACY_BENCH)/$$(echo $$run | tr -c 'a-zA-Z0-9=_\n' '_').log; \
	  $(LEGACY_BENCH)/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  last=$$(grep -v -E '^- |^FIGURE |^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	    echo "eco1 legacy bench $$args: pass"; passed=$$((passed + 1)); continue; fi; \
	  failed=$$((failed + 1)); \
	  errors=$$(grep -c 'ERROR: ' $$log); \
	  others=$$(grep 'ERROR: ' $$log | grep -v -c -E ': ($(LEGACY_KNOWN_ERRORS))$$'); \
	  if [ "$$args" = "+test=$(LEGACY_KNOWN_MISS)" ] && [ $$errors -eq 2 ] && [ $$others -eq 0 ] && grep -q 'BENCH FAIL' $$log; then \
	    known=1; echo "eco1 legacy bench $$args: FAIL, the known miss: the read and the write of 0x034 complete without pslverr, see $$log"; \
	  else echo "eco1 legacy bench $$args: FAIL, $$errors errors, $$others of them not at 0x034, see $$log"; \
	    grep -m 5 'ERROR: ' $$log; fi; \
	done; \
	summary="$$passed passed, $$failed failed$$( [ $$known -eq 1 ] && echo ', the apb run as the known miss at 0x034')"; \
	echo "$$summary" > $(LEGACY_BENCH)/summary.txt; echo "eco1 legacy bench: $$summary"; \
	[ $$failed -eq 0 ]
