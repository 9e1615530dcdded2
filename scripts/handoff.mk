# Hand-off views
# The Makefile includes this file and gives PYTHON, PNR and PNR_FLAGS. The views come from the
# final databases and the sign-off runs as they stand under build/, which the hand-off never
# rebuilds: run make signoff first.

HANDOFF := build/handoff
HANDOFF_CHECK := build/handoff_check
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS := vrc_part vrc_top
HANDOFF_MODES := func shift capture mbist
HANDOFF_CORNERS := SS TT FF

# The constraints are read back in OpenSTA, the timer that sign-off runs
STA ?= sta
HANDOFF_TIMER = $(STA) -no_init -no_splash -threads 1 -exit

# The final databases, the sign-off runs, the folder whose constraints those runs read and the
# mode files' folder under it
HANDOFF_BUILD ?= build
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_SDC_ROOT ?= .
HANDOFF_SDC_DIR ?= constraints

# The folder under both that holds each level, each level's sign-off run, the partition's
# hand-off files that the top reads, and the inputs of the TAP sequences
HANDOFF_PART_DESIGN ?= vrc_part
HANDOFF_TOP_DESIGN ?= vrc_top
HANDOFF_PART_SIGNOFF ?= $(HANDOFF_SIGNOFF)/$(HANDOFF_PART_DESIGN)
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_DESIGN)
HANDOFF_PART ?= $(HANDOFF)/vrc_part
HANDOFF_TEST_LEVELS ?= vrc_part vrc_top
HANDOFF_BIST_LOG ?= build/gsim/bist/march.log
HANDOFF_TAP_RTL ?= rtl/vrc_tap.sv
HANDOFF_CLK_NS ?= 0.952

.PHONY: handoff handoff-files handoff-sdc handoff-views handoff-test handoff-check handoff-manifest handoff-eco1 handoff-grade
handoff-sdc handoff-views: THREADS = $(HANDOFF_THREADS)

# Every view, checked against the sign-off runs
handoff:
	@$(MAKE) --no-print-directory handoff-files
	@$(MAKE) --no-print-directory handoff-sdc
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-test
	@$(MAKE) --no-print-directory handoff-manifest
	@$(MAKE) --no-print-directory handoff-check
	@$(MAKE) --no-print-directory handoff-eco1
	@$(MAKE) --no-print-directory handoff-grade
	@$(MAKE) --no-print-directory handoff-spare

# Layouts, netlists, wires and the partition's views, once the sign-off runs are seen to match
handoff-files:
	@rm -rf $(HANDOFF) $(HANDOFF_CHECK)
	$(PYTHON) scripts/handoff_files.py collect --out $(HANDOFF) --build $(HANDOFF_BUILD) --signoff $(HANDOFF_SIGNOFF) \
	  --sdc-root $(HANDOFF_SDC_ROOT) --sdc-dir $(HANDOFF_SDC_DIR) --levels $(HANDOFF_LEVELS) \
	  --part-design $(HANDOFF_PART_DESIGN) --top-design $(HANDOFF_TOP_DESIGN) \
	  --part-signoff $(HANDOFF_PART_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF)

# One file for each level, mode and corner, with the port delays resolved from the registers
# that the sign-off runs counted them from. The top's sessions read the partition's model of
# their corner.
handoff-sdc:
	@mkdir -p $(HANDOFF)/logs
	@label="$$(sed -n 's/^source //p' $(HANDOFF)/SOURCES)"; \
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  name=$${level}_$${mode}_$$corner; log=$(HANDOFF)/logs/sdc_$$name.log; \
	  design=$(HANDOFF_PART_DESIGN); signoff=$(HANDOFF_PART_SIGNOFF); part=; \
	  if [ $$level = vrc_top ]; then design=$(HANDOFF_TOP_DESIGN); signoff=$(HANDOFF_TOP_SIGNOFF); \
	    part="PART_LIB=$(HANDOFF_PART)/vrc_part_$$corner.lib PART_LEF=$(HANDOFF_PART)/vrc_part.lef"; fi; \
	  echo "$$name: constraints"; \
	  env LEVEL=$$level MODE=$$mode CORNER=$$corner OUT=$(HANDOFF)/$$level DATABASE=$(HANDOFF_BUILD)/$$design/final.odb \
	    SPEF=$(HANDOFF)/$$level/$${level}_$$corner.spef $$part SDC_ROOT=$(HANDOFF_SDC_ROOT) SDC_DIR=$(HANDOFF_SDC_DIR) \
	    REFERENCE_SDC=$$signoff/timing/$$mode/$$corner/effective.sdc \
	    SOURCE_LABEL="the final database of $$label" $(PNR) $(PNR_FLAGS) scripts/handoff_sdc.tcl > $$log 2>&1 || \
	    { tail -n 20 $$log; echo "$$name: constraints failed, see $$log"; exit 1; }; \
	done; done; done

# The top's abstract, and its timing model of each corner in the functional mode
handoff-views:
	@mkdir -p $(HANDOFF)/logs
	@for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF)/logs/views_vrc_top_$$corner.log; \
	  lef=0; if [ $$corner = SS ]; then lef=1; fi; \
	  echo "vrc_top: model at $$corner"; \
	  env LEVEL=vrc_top CORNER=$$corner OUT=$(HANDOFF)/vrc_top DATABASE=$(HANDOFF_BUILD)/$(HANDOFF_TOP_DESIGN)/final.odb \
	    SPEF=$(HANDOFF)/vrc_top/vrc_top_$$corner.spef PART_LIB=$(HANDOFF_PART)/vrc_part_$$corner.lib \
	    PART_LEF=$(HANDOFF_PART)/vrc_part.lef SDC=$(HANDOFF)/vrc_top/vrc_top_func_$$corner.sdc WRITE_LEF=$$lef \
	    $(PNR) $(PNR_FLAGS) scripts/handoff_views.tcl > $$log 2>&1 || \
	    { tail -n 20 $$log; echo "vrc_top: model at $$corner failed, see $$log"; exit 1; }; \
	done

# Scan chains in shift order and the TAP sequences
handoff-test:
	$(PYTHON) scripts/handoff_test.py --part-netlist $(HANDOFF_PART)/vrc_part.v \
	  --top-netlist $(HANDOFF)/vrc_top/vrc_top.v --out $(HANDOFF) --levels $(HANDOFF_TEST_LEVELS) \
	  --bist-log $(HANDOFF_BIST_LOG) --tap-rtl $(HANDOFF_TAP_RTL) --clk-ns $(HANDOFF_CLK_NS)

# The netlist, wires and constraints of each mode read back in a fresh session, a thread each
# and as many sessions at once as threads. A session that fails leaves its log and exit status
# but no summary, so that the verdict fails.
HANDOFF_SESSIONS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(level)_$(mode)_$(corner).status)))
$(HANDOFF_CHECK)/%.status: FORCE
	@mkdir -p $(@D)
	@mode=$(filter $(HANDOFF_MODES),$(subst _, ,$*)); corner=$(filter $(HANDOFF_CORNERS),$(subst _, ,$*)); \
	level=$(patsubst %_$(filter $(HANDOFF_MODES),$(subst _, ,$*))_$(filter $(HANDOFF_CORNERS),$(subst _, ,$*)),%,$*); \
	part=; if [ $$level = vrc_top ]; then part="PART_LIB=$(HANDOFF_PART)/vrc_part_$$corner.lib"; fi; \
	echo "$*: timing the hand-off"; \
	env LEVEL=$$level MODE=$$mode CORNER=$$corner OUT=$(HANDOFF_CHECK) NETLIST=$(HANDOFF)/$$level/$$level.v \
	  SPEF=$(HANDOFF)/$$level/$${level}_$$corner.spef SDC=$(HANDOFF)/$$level/$*.sdc $$part \
	  $(HANDOFF_TIMER) scripts/handoff_check.tcl > $(HANDOFF_CHECK)/$*.log 2>&1; \
	echo $$? > $@

handoff-check:
	@rm -rf $(HANDOFF_CHECK)
	@$(MAKE) --no-print-directory -j $(HANDOFF_THREADS) $(HANDOFF_SESSIONS)
	@{ $(PYTHON) scripts/handoff_check.py $(HANDOFF_CHECK) --signoff $(HANDOFF_SIGNOFF) --sources $(HANDOFF)/SOURCES \
	  --levels $(HANDOFF_LEVELS) --part-design $(HANDOFF_PART_DESIGN) --top-design $(HANDOFF_TOP_DESIGN) \
	  --part-signoff $(HANDOFF_PART_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF); \
	  echo $$? > $(HANDOFF_CHECK)/verdict.status; } | tee $(HANDOFF_CHECK)/verdict.txt; exit $$(cat $(HANDOFF_CHECK)/verdict.status)

# Sizes and digests of every file
handoff-manifest:
	$(PYTHON) scripts/handoff_files.py manifest --out $(HANDOFF)

# The ECO 1 top beside the release views: the same steps on its final database and sign-off
# run, with the release partition's hand-off files, its own gate-level BIST run and the ECO's
# copy of the TAP
ECO_BUILD ?= build/vrc_top_eco1
ECO_SRC ?= build/eco1/src
ECO_GSIM_OUT ?= build/gsim_eco1
HANDOFF_ECO ?= $(HANDOFF)/vrc_top_eco1
HANDOFF_ECO_SETTINGS = HANDOFF=$(HANDOFF_ECO) HANDOFF_CHECK=$(HANDOFF_CHECK)_eco1 HANDOFF_LEVELS=vrc_top \
  HANDOFF_TOP_DESIGN=$(notdir $(ECO_BUILD)) HANDOFF_PART=$(HANDOFF_PART) HANDOFF_TEST_LEVELS=vrc_top \
  HANDOFF_BIST_LOG=$(ECO_GSIM_OUT)/bist/march.log HANDOFF_TAP_RTL=$(ECO_SRC)/rtl/vrc_tap.sv

handoff-eco1:
	@echo "eco1: hand-off of $(HANDOFF_BUILD)/$(notdir $(ECO_BUILD)) in $(HANDOFF_ECO)"
	@for step in handoff-files handoff-sdc handoff-views handoff-test handoff-manifest handoff-check; do \
	  $(MAKE) --no-print-directory $$step $(HANDOFF_ECO_SETTINGS) || exit 1; \
	done

# The 1.10 GHz grade's two levels beside the release views: the same steps on the grade's final
# databases and sign-off runs, with its constraints, its gate-level BIST run, its copy of the TAP
# and its clock period. Point the two sign-off folders at other runs of the grade to try them.
HANDOFF_GRADE ?= $(HANDOFF)/vrc_top_1100
HANDOFF_GRADE_PART_SIGNOFF ?= $(HANDOFF_SIGNOFF)/vrc_part_1100
HANDOFF_GRADE_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/vrc_top_1100
HANDOFF_GRADE_SETTINGS = HANDOFF=$(HANDOFF_GRADE) HANDOFF_CHECK=$(HANDOFF_CHECK)_1100 \
  HANDOFF_PART_DESIGN=vrc_part_1100 HANDOFF_TOP_DESIGN=vrc_top_1100 HANDOFF_PART=$(HANDOFF_GRADE)/vrc_part \
  HANDOFF_PART_SIGNOFF=$(HANDOFF_GRADE_PART_SIGNOFF) HANDOFF_TOP_SIGNOFF=$(HANDOFF_GRADE_TOP_SIGNOFF) \
  HANDOFF_SDC_DIR=constraints/grade HANDOFF_BIST_LOG=build/gsim_grade1100/bist/march.log \
  HANDOFF_TAP_RTL=build/grade1100/src/rtl/vrc_tap.sv HANDOFF_CLK_NS=0.909

handoff-grade:
	@echo "grade: hand-off of $(HANDOFF_BUILD)/vrc_part_1100 and $(HANDOFF_BUILD)/vrc_top_1100 in $(HANDOFF_GRADE)"
	@for step in handoff-files handoff-sdc handoff-views handoff-test handoff-manifest handoff-check; do \
	  $(MAKE) --no-print-directory $$step $(HANDOFF_GRADE_SETTINGS) || exit 1; \
	done
