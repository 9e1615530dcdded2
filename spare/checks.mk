# Project checks of the production base (release 1.3)
# The Makefile includes this file after spare/spare.mk. The grade's checks run on the release's
# levels by pointing their folders at them, and the spare check is the release's own. None of
# them rebuilds a level, so an input that is missing fails the check that needs it.

SPARE_PART_BUILD ?= build/$(SPARE_PART)
SPARE_TOP_BUILD ?= build/$(SPARE_TOP)
SPARE_CHECKS ?= $(CHECKS)/spare1100
SPARE_GSIM_OUT ?= build/gsim_spare1100
SPARE_AUDIT ?= build/audit_spare1100
GRADE_BUILD_$(SPARE_PART) = $(SPARE_PART_BUILD)
GRADE_BUILD_$(SPARE_TOP) = $(SPARE_TOP_BUILD)
SPARE_GRADE_SETTINGS = GRADE_PART_BUILD=$(SPARE_PART_BUILD) GRADE_TOP_BUILD=$(SPARE_TOP_BUILD) \
  GRADE_CHECKS=$(SPARE_CHECKS) GRADE_GSIM_OUT=$(SPARE_GSIM_OUT) GRADE_AUDIT=$(SPARE_AUDIT) \
  GRADE_LEF=$(SPARE_CHECKS)/lef GRADE_AUDIT_LEVELS="$(SPARE_LEVELS)" \
  GRADE_INPUTS_release="TOP_NETLIST=build/$(GRADE_TOP)/final.v TOP_SPEF=build/$(GRADE_TOP)/final.spef PART_NETLIST=build/$(GRADE_PART)/final.v PART_SPEF=build/$(GRADE_PART)/final.spef" \
  'GRADE_SDC_release=$$(filter %_$$(1).sdc,$$(SDC_$(GRADE_TOP)))'

.PHONY: spare-check spare-check-bad spare-grade-checks spare-gate-sims spare-flow-audit spare-lef \
  spare-footprint spare-targets spare-project-checks handoff-spare

# Spare list, groups, reach, connections and decap of both routed levels
SPARE_CHECK_ARGS = --level part=$(SPARE_PART) $(SPARE_PART_BUILD)/final.def --level top=$(SPARE_TOP) $(SPARE_TOP_BUILD)/final.def \
  --part-lef $(SPARE_PART_BUILD)/views/vrc_part.lef
spare-check:
	@mkdir -p $(SPARE_CHECKS)
	@{ $(PYTHON) scripts/spare_check.py $(SPARE_CHECK_ARGS) --list $(SPARE_CHECKS)/spare_list.tsv; \
	  echo $$? > $(SPARE_CHECKS)/spare.status; } | tee $(SPARE_CHECKS)/spare.txt; exit $$(cat $(SPARE_CHECKS)/spare.status)

# The same check on copies of both routed levels, each with one spare connection made wrong:
# a gate input off its tie, a gate output onto a net, a flop's D tied high and a flop's SE
# tied low. The check must fail on every copy, on the connections item.
SPARE_BAD := $(SPARE_CHECKS)/bad
SPARE_FAULTS := untied output data enable
spare-check-bad:
	@mkdir -p $(SPARE_BAD)
	@failed=0; for level in $(SPARE_PART) $(SPARE_TOP); do for fault in $(SPARE_FAULTS); do \
	  copy=$(SPARE_BAD)/$$level-$$fault.def; \
	  kind=part; lef=; if [ $$level = $(SPARE_TOP) ]; then kind=top; lef="--part-lef $(SPARE_PART_BUILD)/views/vrc_part.lef"; fi; \
	  $(PYTHON) scripts/spare_bad_copy.py build/$$level/final.def $$copy --fault $$fault > $(SPARE_BAD)/$$level-$$fault.txt 2>&1 || \
	    { cat $(SPARE_BAD)/$$level-$$fault.txt; failed=$$((failed + 1)); continue; }; \
	  $(PYTHON) scripts/spare_check.py --level $$kind=$$level-$$fault $$copy $$lef >> $(SPARE_BAD)/$$level-$$fault.txt 2>&1; status=$$?; \
	  rm -f $$copy; \
	  line=$$(grep -E '^FAIL  .*/connections:' $(SPARE_BAD)/$$level-$$fault.txt | grep -o 'problems, first.*' | cut -c 1-160); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "spare check on $$level with $$fault: FAIL, as it must ($$line)"; \
	  else echo "spare check on $$level with $$fault: status $$status, not the failure expected"; failed=$$((failed + 1)); fi; \
	done; done; \
	echo "bad copies: $$failed not failing as they must"; [ $$failed -eq 0 ]

# Flat timing with every crossing at both corners, clock tree and layout figures. The flat
# check's sessions of the release before read release 1.2, the grade, in place of release 1.0.
spare-grade-checks:
	@$(MAKE) --no-print-directory grade-checks $(SPARE_GRADE_SETTINGS)

# Scan shift through every chain, BIST and the four-state run on the final netlists
spare-gate-sims:
	@$(MAKE) --no-print-directory grade-gate-sims $(SPARE_GRADE_SETTINGS)

spare-flow-audit:
	@$(MAKE) --no-print-directory grade-flow-audit $(SPARE_GRADE_SETTINGS)

# LEF pins and obstructions, die, blocks, clock H and grid against release 1.0
spare-lef:
	@$(MAKE) --no-print-directory grade-lef $(SPARE_GRADE_SETTINGS)

spare-footprint:
	@$(MAKE) --no-print-directory grade-footprint $(SPARE_GRADE_SETTINGS)

# Floorplan and scan targets on the first placement, with the utilization band
spare-targets:
	$(PYTHON) scripts/check_targets.py --part $(SPARE_PART_BUILD)/place.def --top $(SPARE_TOP_BUILD)/place.def \
	  --lef $(SPARE_PART_BUILD)/views/vrc_part.lef

# Equivalence of the final netlists. The project checks hold the netlists as they stand, so a
# result older than its netlist is removed first, to be proved again.
.PHONY: spare-equiv-fresh
spare-equiv-fresh:
	@for level in $(SPARE_LEVELS); do \
	  result=build/equiv/$$level/final/result; \
	  if [ -f $$result ] && [ build/$$level/final.v -nt $$result ]; then echo "$$level: netlist newer than its equivalence result"; rm -f $$result; fi; \
	done
	@$(MAKE) --no-print-directory $(SPARE_HELD_NETLISTS:%=-o %) spare-equiv

# Every project check of the release; each runs whatever the others give
SPARE_PROJECT_CHECKS ?= spare-check spare-check-bad spare-grade-checks spare-gate-sims spare-equiv-fresh spare-flow-audit \
  spare-lef spare-footprint spare-targets
SPARE_HELD_NETLISTS = $(foreach level,$(SPARE_LEVELS),build/$(level)/final.v)
spare-project-checks:
	@failed=0; for check in $(SPARE_PROJECT_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $(SPARE_HELD_NETLISTS:%=-o %) $$check; then echo "== $$check: pass"; \
	  else echo "== $$check: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "release 1.3 project checks: $$failed failed"; [ $$failed -eq 0 ]

# Hand-off: the grade's steps on the release's databases and sign-off runs, with the spare list
HANDOFF_SPARE ?= $(HANDOFF)/vrc_top_1100_spare
HANDOFF_SPARE_PART_SIGNOFF ?= $(HANDOFF_SIGNOFF)/$(SPARE_PART)
HANDOFF_SPARE_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/$(SPARE_TOP)
HANDOFF_SPARE_SETTINGS = HANDOFF=$(HANDOFF_SPARE) HANDOFF_CHECK=$(HANDOFF_CHECK)_1100_spare \
  HANDOFF_PART_DESIGN=$(SPARE_PART) HANDOFF_TOP_DESIGN=$(SPARE_TOP) HANDOFF_PART=$(HANDOFF_SPARE)/vrc_part \
  HANDOFF_PART_SIGNOFF=$(HANDOFF_SPARE_PART_SIGNOFF) HANDOFF_TOP_SIGNOFF=$(HANDOFF_SPARE_TOP_SIGNOFF) \
  HANDOFF_SDC_DIR=constraints/grade HANDOFF_BIST_LOG=$(SPARE_GSIM_OUT)/bist/march.log \
  HANDOFF_TAP_RTL=build/grade1100/src/rtl/vrc_tap.sv HANDOFF_CLK_NS=0.909

handoff-spare:
	@echo "release 1.3: hand-off of $(HANDOFF_BUILD)/$(SPARE_PART) and $(HANDOFF_BUILD)/$(SPARE_TOP) in $(HANDOFF_SPARE)"
	@for step in handoff-files handoff-sdc handoff-views handoff-test; do \
	  $(MAKE) --no-print-directory $$step $(HANDOFF_SPARE_SETTINGS) || exit 1; \
	done
	$(PYTHON) scripts/spare_check.py --level part=$(SPARE_PART) $(HANDOFF_BUILD)/$(SPARE_PART)/final.def \
	  --level top=$(SPARE_TOP) $(HANDOFF_BUILD)/$(SPARE_TOP)/final.def --part-lef $(HANDOFF_BUILD)/$(SPARE_PART)/views/vrc_part.lef \
	  --list $(HANDOFF_SPARE)/spare_list.tsv > $(HANDOFF_SPARE)/logs/spare_check.log
	@for step in handoff-manifest handoff-check; do \
	  $(MAKE) --no-print-directory $$step $(HANDOFF_SPARE_SETTINGS) || exit 1; \
	done
