# Project checks of the 1.10 GHz grade
# The Makefile includes this file after grade/grade.mk. The checks of this file judge the grade's
# levels as they stand under build/ and never rebuild them, so an input that is missing fails the
# check that needs it. Point GRADE_PART_BUILD and GRADE_TOP_BUILD at other folders to check a copy,
# and RELEASE_BUILD at the folder of the release 1.0 levels to compare with.

ifndef GRADE_TOP
$(error grade/checks.mk reads the grade's levels and constraints: include it after grade/grade.mk)
endif

GRADE_PART_BUILD ?= build/$(GRADE_PART)
GRADE_TOP_BUILD ?= build/$(GRADE_TOP)
RELEASE_BUILD ?= build
GRADE_CHECKS ?= $(CHECKS)/grade1100
GRADE_GSIM_OUT ?= build/gsim_grade1100
GRADE_AUDIT ?= build/audit_grade1100
GRADE_LEF ?= $(GRADE_CHECKS)/lef
GRADE_BUILD_$(GRADE_PART) = $(GRADE_PART_BUILD)
GRADE_BUILD_$(GRADE_TOP) = $(GRADE_TOP_BUILD)

.PHONY: grade-checks grade-flat-timing grade-clock-check grade-layout-figures grade-constraints \
  grade-gate-sims grade-flow-audit grade-lef grade-footprint grade-project-checks

# Flat timing, clock tree and layout figures
# Each set of sessions names its netlists, wires and the constraints of a mode. The grade's top
# reads the grade's partition and constraints, and the release top stands beside it as before.
GRADE_INPUTS_grade = TOP_NETLIST=$(GRADE_TOP_BUILD)/final.v TOP_SPEF=$(GRADE_TOP_BUILD)/final.spef \
  PART_NETLIST=$(GRADE_PART_BUILD)/final.v PART_SPEF=$(GRADE_PART_BUILD)/final.spef
GRADE_INPUTS_release = TOP_NETLIST=$(RELEASE_BUILD)/vrc_top/final.v TOP_SPEF=$(RELEASE_BUILD)/vrc_top/final.spef \
  PART_NETLIST=$(RELEASE_BUILD)/vrc_part/final.v PART_SPEF=$(RELEASE_BUILD)/vrc_part/final.spef
GRADE_SDC_grade = $(filter %_$(1).sdc,$(SDC_$(GRADE_TOP)))
GRADE_SDC_release = $(filter %_$(1).sdc,$(SDC_vrc_top))
GRADE_CLOCK_SDC = $(sort $(wildcard $(dir $(firstword $(SDC_$(GRADE_TOP))))*clocks.sdc))

define grade_session
$(GRADE_CHECKS)/$(1)/$(4).txt: FORCE
	@mkdir -p $$(@D)
	@echo "grade1100 $(1): $(4)"
	@rm -f $$@ $$(@D)/$(4).status
	@env MODE=$(firstword $(subst _, ,$(4))) CORNER=$(lastword $(subst _, ,$(4))) OUT=$$(@D) $$(GRADE_INPUTS_$(3)) \
	  SDC=$$(call GRADE_SDC_$(3),$(firstword $(subst _, ,$(4)))) $$(PNR) $$(PNR_FLAGS) scripts/$(2).tcl > $$(@D)/$(4).log 2>&1; \
	  status=$$$$?; echo $$$$status > $$(@D)/$(4).status; \
	  if [ $$$$status -ne 0 ]; then tail -n 20 $$(@D)/$(4).log; echo "grade1100 $(1): $(4) ended with status $$$$status, see $$(@D)/$(4).log"; fi
endef
GRADE_CHECK_SETS := flat_timing:flat_timing:grade clock_tree:clock_tree:grade release_timing:flat_timing:release
$(foreach set,$(GRADE_CHECK_SETS),$(foreach session,$(CHECK_SESSIONS),$(eval $(call grade_session,$(word 1,$(subst :, ,$(set))),$(word 2,$(subst :, ,$(set))),$(word 3,$(subst :, ,$(set))),$(session)))))

GRADE_FLAT_TIMING_SESSIONS := $(CHECK_SESSIONS:%=$(GRADE_CHECKS)/flat_timing/%.txt)
GRADE_CLOCK_TREE_SESSIONS := $(CHECK_SESSIONS:%=$(GRADE_CHECKS)/clock_tree/%.txt)
GRADE_RELEASE_SESSIONS := $(CHECK_SESSIONS:%=$(GRADE_CHECKS)/release_timing/%.txt)
$(GRADE_FLAT_TIMING_SESSIONS) $(GRADE_CLOCK_TREE_SESSIONS) $(GRADE_RELEASE_SESSIONS): THREADS = $(CHECK_THREADS)

define grade_verdict
@mkdir -p $(GRADE_CHECKS); { $(PYTHON) $(2); echo $$? > $(GRADE_CHECKS)/$(1).status; } | tee $(GRADE_CHECKS)/$(1).txt; exit $$(cat $(GRADE_CHECKS)/$(1).status)
endef
GRADE_FLAT_TIMING_VERDICT = scripts/flat_timing.py $(GRADE_CHECKS)/flat_timing --merge --crossing --before $(GRADE_CHECKS)/release_timing
GRADE_CLOCK_TREE_VERDICT = scripts/clock_tree.py $(GRADE_CHECKS)/clock_tree --constraints $(GRADE_CLOCK_SDC)
GRADE_LAYOUT_FIGURES_VERDICT = scripts/layout_figures.py --part $(GRADE_PART_BUILD)/final.def \
  --part-log $(GRADE_PART_BUILD)/final.log --part-cells $(GRADE_PART_BUILD)/reports/final_cells.json \
  --top $(GRADE_TOP_BUILD)/final.def --top-cells $(GRADE_TOP_BUILD)/reports/final_cells.json --top-log $(GRADE_TOP_BUILD)/final.log

# Show that each session of the grade read its mode's constraints of the grade, and that the
# clock tree sessions timed clk at the period that the grade's locked limits give the mode. The
# verdict scripts take any SDC that the sessions name, so a release file read by mistake would
# pass them at the release period.
grade_mode = $(firstword $(subst _, ,$(1)))
GRADE_CLOCK_PERIODS = $(shell $(PYTHON) -c 'import tomllib; limits = tomllib.load(open("signoff/$(GRADE_TOP).limits.toml", "rb")); \
  print(" ".join("%s:%.2f" % (mode, clock["period_ns"] * 1000) for clock in limits["timing"]["clock"] if clock["name"] == "clk" for mode in clock["modes"]))')
GRADE_SESSION_INPUTS = $(foreach session,$(CHECK_SESSIONS),$(session):$(call GRADE_SDC_grade,$(call grade_mode,$(session))):$(patsubst \
  $(call grade_mode,$(session)):%,%,$(filter $(call grade_mode,$(session)):%,$(GRADE_CLOCK_PERIODS))))
define grade_constraints
@mkdir -p $(GRADE_CHECKS); { \
  passed=0; failed=0; \
  echo "constraints and clk period of the grade's sessions in $(GRADE_CHECKS)"; \
  for entry in $(GRADE_SESSION_INPUTS); do \
    session=$${entry%%:*}; rest=$${entry#*:}; sdc=$${rest%%:*}; period=$${rest#*:}; problems=""; \
    for folder in flat_timing clock_tree; do \
      read=$$(sed -n 's/^constraints //p' $(GRADE_CHECKS)/$$folder/$$session.txt 2>/dev/null); \
      if [ -z "$$sdc" ] || [ "$$read" != "$$sdc" ]; then problems="$$problems $$folder read '$${read:-nothing}', not '$$sdc';"; fi; \
    done; \
    clock=$$(sed -n 's/^clock_period clk //p' $(GRADE_CHECKS)/clock_tree/$$session.txt 2>/dev/null); \
    if [ -z "$$period" ] || [ "$$clock" != "$$period" ]; then problems="$$problems clk at '$${clock:-nothing}' ps, not '$$period';"; fi; \
    if [ -z "$$problems" ]; then echo "PASS  constraints/$$session: $$sdc in both sessions, clk at $$clock ps"; passed=$$((passed + 1)); \
    else echo "FAIL  constraints/$$session:$$problems"; failed=$$((failed + 1)); fi; \
  done; \
  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]; echo $$? > $(GRADE_CHECKS)/constraints.status; \
} | tee $(GRADE_CHECKS)/constraints.txt; exit $$(cat $(GRADE_CHECKS)/constraints.status)
endef

# Setup and hold in every mode and corner, and the worst path into the merge before and after
grade-flat-timing: $(GRADE_FLAT_TIMING_SESSIONS) $(GRADE_RELEASE_SESSIONS)
	$(call grade_verdict,flat_timing,$(GRADE_FLAT_TIMING_VERDICT))

# The top's share at the partition clock pins, insertion, skew and clock-path slew
grade-clock-check: $(GRADE_CLOCK_TREE_SESSIONS)
	$(call grade_verdict,clock_tree,$(GRADE_CLOCK_TREE_VERDICT))

# Utilization, SLVT share, scan chains and lockups
grade-layout-figures:
	$(call grade_verdict,layout_figures,$(GRADE_LAYOUT_FIGURES_VERDICT))

# The constraints and period that the sessions read
grade-constraints: $(GRADE_FLAT_TIMING_SESSIONS) $(GRADE_CLOCK_TREE_SESSIONS)
	$(grade_constraints)

# Every check runs whatever the others give, and the last line counts them
GRADE_CHECK_NAMES := constraints flat_timing clock_tree layout_figures
grade-checks: $(GRADE_FLAT_TIMING_SESSIONS) $(GRADE_RELEASE_SESSIONS) $(GRADE_CLOCK_TREE_SESSIONS)
	@echo "grade1100: checks of $(GRADE_TOP_BUILD) over $(GRADE_PART_BUILD), release 1.0 from $(RELEASE_BUILD), results in $(GRADE_CHECKS)"
	-$(grade_constraints)
	-$(call grade_verdict,flat_timing,$(GRADE_FLAT_TIMING_VERDICT))
	-$(call grade_verdict,clock_tree,$(GRADE_CLOCK_TREE_VERDICT))
	-$(call grade_verdict,layout_figures,$(GRADE_LAYOUT_FIGURES_VERDICT))
	@failed=0; \
	for name in $(GRADE_CHECK_NAMES); do \
	  if [ "$$(cat $(GRADE_CHECKS)/$$name.status)" = 0 ]; then echo "== grade1100 $$name: pass"; else echo "== grade1100 $$name: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(($(words $(GRADE_CHECK_NAMES)) - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# Gate-level simulations
# Scan shift, memory BIST and the four-state run on the grade's netlists, with the grade's copy
# of the testbenches
grade-gate-sims: override THREADS = $(GSIM_THREADS)
grade-gate-sims: $(GRADE_SRC)/.patched
	$(PYTHON) scripts/gatesim.py --simulator "$(SIM) $(SIM_FLAGS)" --out $(GRADE_GSIM_OUT) --timeout $(GSIM_TIMEOUT) \
	  --top-netlist $(GRADE_TOP_BUILD)/final.v --part-netlist $(GRADE_PART_BUILD)/final.v --benches $(GRADE_SRC)/tb scan bist xcheck

# Flow audit
# The audit runs with the module's name as LEVEL, as the grade's stages do, so its report names
# the module. The report is then given the grade level's name, so that the rows of the pending
# list can tell the grade's items from the release's.
GRADE_AUDIT_LEVELS ?= $(GRADE_LEVELS)
grade-flow-audit: THREADS = $(CHECK_THREADS)
grade-flow-audit:
	@mkdir -p $(GRADE_AUDIT)
	@status=0; \
	$(foreach level,$(GRADE_AUDIT_LEVELS), \
	  echo "$(level): flow audit of $(GRADE_BUILD_$(level))"; \
	  rm -f $(GRADE_AUDIT)/$(level).txt $(GRADE_AUDIT)/$(level).module.txt; \
	  env LEVEL=$(MODULE_$(level)) OUT=$(GRADE_BUILD_$(level)) PART_OUT=$(GRADE_PART_BUILD) SDC_FILES="$(SDC_$(level))" \
	    THREADS=$(THREADS) AUDIT_REPORT=$(GRADE_AUDIT)/$(level).module.txt \
	    $(PNR) $(PNR_FLAGS) scripts/flow_audit.tcl > $(GRADE_AUDIT)/$(level).log 2>&1 || \
	    { tail -n 20 $(GRADE_AUDIT)/$(level).log; echo "$(level): flow audit stopped, see $(GRADE_AUDIT)/$(level).log"; status=1; }; \
	  sed -e 's/^level $(MODULE_$(level))$$/level $(level)/' -e 's/^end $(MODULE_$(level))$$/end $(level)/' \
	    $(GRADE_AUDIT)/$(level).module.txt > $(GRADE_AUDIT)/$(level).txt || status=1; \
	) \
	$(PYTHON) scripts/flow_audit.py --pending $(AUDIT_PENDING) --modes "$(MODES)" \
	  $(GRADE_AUDIT_LEVELS:%=$(GRADE_AUDIT)/%.txt) || status=1; \
	exit $$status

# LEF pins and obstructions against release 1.0
# The partition's LEF comes with its views. The tops have none in the layout build, so each is
# written from its final database by the hand-off's script, in a folder of its own.
GRADE_LEF_TOPS := vrc_top $(GRADE_TOP)
GRADE_LEF_BUILD_vrc_top = $(RELEASE_BUILD)/vrc_top
GRADE_LEF_PART_vrc_top = $(RELEASE_BUILD)/vrc_part
GRADE_LEF_SDC_vrc_top = $(call GRADE_SDC_release,func)
GRADE_LEF_BUILD_$(GRADE_TOP) = $(GRADE_TOP_BUILD)
GRADE_LEF_PART_$(GRADE_TOP) = $(GRADE_PART_BUILD)
GRADE_LEF_SDC_$(GRADE_TOP) = $(call GRADE_SDC_grade,func)

define grade_lef_compare
{ $(PYTHON) scripts/lef_compare.py $(2) $(3) --labels "release 1.0" grade; echo $$? > $(GRADE_LEF)/$(1).status; } \
  | tee $(GRADE_LEF)/$(1).txt; [ "$$(cat $(GRADE_LEF)/$(1).status)" = 0 ] || status=1
endef

grade-lef: THREADS = $(CHECK_THREADS)
grade-lef:
	@mkdir -p $(GRADE_LEF)
	@status=0; \
	echo "grade1100: partition LEF of $(GRADE_PART_BUILD) against $(RELEASE_BUILD)/vrc_part"; \
	$(call grade_lef_compare,vrc_part,$(RELEASE_BUILD)/vrc_part/views/vrc_part.lef,$(GRADE_PART_BUILD)/views/vrc_part.lef); \
	$(foreach top,$(GRADE_LEF_TOPS), \
	  echo "grade1100: top LEF of $(GRADE_LEF_BUILD_$(top))/final.odb"; \
	  rm -rf $(GRADE_LEF)/$(top); mkdir -p $(GRADE_LEF)/$(top); \
	  env LEVEL=vrc_top CORNER=SS OUT=$(GRADE_LEF)/$(top) DATABASE=$(GRADE_LEF_BUILD_$(top))/final.odb \
	    SPEF=$(GRADE_LEF_BUILD_$(top))/final.spef PART_LIB=$(GRADE_LEF_PART_$(top))/views/vrc_part_SS.lib \
	    PART_LEF=$(GRADE_LEF_PART_$(top))/views/vrc_part.lef SDC=$(GRADE_LEF_SDC_$(top)) WRITE_LEF=1 \
	    $(PNR) $(PNR_FLAGS) scripts/handoff_views.tcl > $(GRADE_LEF)/$(top).log 2>&1 || \
	    { tail -n 20 $(GRADE_LEF)/$(top).log; echo "grade1100: no LEF of $(top), see $(GRADE_LEF)/$(top).log"; status=1; }; \
	) \
	echo "grade1100: top LEF of the grade against release 1.0"; \
	$(call grade_lef_compare,vrc_top,$(GRADE_LEF)/vrc_top/vrc_top.lef,$(GRADE_LEF)/$(GRADE_TOP)/vrc_top.lef); \
	exit $$status

# Die, block places, clock H and power grid against release 1.0
# The final DEF of each level is compared, since its special nets are the grid as drawn before
# placement. The trunk buffers that are placed, not fixed, are printed as notes.
define grade_footprint
{ $(PYTHON) scripts/footprint_compare.py --release $(2) --grade $(3) --level $(1); echo $$? > $(GRADE_CHECKS)/footprint_$(1).status; } \
  | tee $(GRADE_CHECKS)/footprint_$(1).txt; [ "$$(cat $(GRADE_CHECKS)/footprint_$(1).status)" = 0 ] || status=1
endef

grade-footprint:
	@mkdir -p $(GRADE_CHECKS)
	@status=0; \
	$(call grade_footprint,$(GRADE_PART),$(RELEASE_BUILD)/vrc_part/final.def,$(GRADE_PART_BUILD)/final.def); \
	$(call grade_footprint,$(GRADE_TOP),$(RELEASE_BUILD)/vrc_top/final.def,$(GRADE_TOP_BUILD)/final.def); \
	exit $$status

# Every project check of the grade
# Each runs whatever the others give, and the last line counts those that failed. The make
# rules of equivalence would bring the grade's netlists up to date first, so the netlists are
# held as they stand (make -o) and the checks judge what the layout build left.
GRADE_PROJECT_CHECKS ?= grade-checks grade-gate-sims grade-equiv grade-flow-audit grade-lef grade-footprint grade-targets grade-bumps
GRADE_HELD_NETLISTS = $(foreach level,$(GRADE_LEVELS),$(EQUIV_GRADE_BUILD_$(level))/final.v $(EQUIV_GRADE_BUILD_$(level))/synth.v)
grade-project-checks:
	@failed=0; for check in $(GRADE_PROJECT_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $(GRADE_HELD_NETLISTS:%=-o %) $$check; then echo "== $$check: pass"; \
	  else echo "== $$check: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "grade project checks: $$failed failed"; [ $$failed -eq 0 ]
