# Speed grade 1.10 GHz (release 1.2)
# The Makefile includes this file after the release rules. The grade builds both levels again
# from the release 1.1 sources, in a copy of its own under build/grade1100/src, with the
# release levels' flow scripts, its own constraints and the release 1.0 outline.

GRADE_SRC := build/grade1100/src
GRADE_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard grade/*.patch))
GRADE_COPIED := rtl tb model
GRADE_PART := vrc_part_1100
GRADE_TOP := vrc_top_1100
GRADE_LEVELS := $(GRADE_PART) $(GRADE_TOP)

# Module and flow scripts of each grade level
MODULE_$(GRADE_PART) := vrc_part
MODULE_$(GRADE_TOP) := vrc_top
SDC_$(GRADE_PART) := $(MODES:%=constraints/grade/vrc_part_%.sdc)
SDC_$(GRADE_TOP) := $(MODES:%=constraints/grade/vrc_top_%.sdc)
SYNTH_SDC_$(GRADE_PART) := constraints/grade/vrc_part_func.sdc
SYNTH_SDC_$(GRADE_TOP) := constraints/grade/vrc_top_capture.sdc
RESETS_$(GRADE_PART) := $(RESETS_vrc_part)
RESETS_$(GRADE_TOP) := $(RESETS_vrc_top)
BLACKBOXES_$(GRADE_PART) :=
BLACKBOXES_$(GRADE_TOP) := vrc_part

# Synthesis settings of the grade. Leakage is priced lower than in release 1.0, so that the
# faster thresholds take the paths that the shorter cycle makes critical.
GRADE_SYNTH_ENV := SYNTH_LEAK_PRICE=0.1

# Layout settings of the grade. The partition keeps release 1.0's core of 490 rows of 4,116
# sites (222.264 x 133.380 um with the pin strip), whatever its netlist's area.
GRADE_FLOW_ENV_$(GRADE_PART) := CORE_ROWS=490 CORE_SITES=4116
GRADE_FLOW_ENV_$(GRADE_TOP) := PART_OUT=build/$(GRADE_PART)

GRADE_PART_VIEWS := $(addprefix build/$(GRADE_PART)/views/,vrc_part.lef vrc_part_SS.lib vrc_part_TT.lib vrc_part_FF.lib)

.PHONY: grade-sources grade-synth grade-flow grade-layout grade

# Copy the release sources and apply the ECO 1 patches, then the grade's own
build/grade1100/src.sha256: FORCE
	$(call digest,$(foreach dir,$(GRADE_COPIED),$(shell find $(dir) -type f -not -name '*.pyc' -not -path '*/__pycache__/*')) $(GRADE_PATCHES),$(GRADE_COPIED) $(GRADE_PATCHES))

$(GRADE_SRC)/.patched: build/grade1100/src.sha256
	@echo "grade: patched sources"
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	@cp -r $(GRADE_COPIED) $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || \
	    { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

grade-sources: $(GRADE_SRC)/.patched

# Synthesis of each grade level, by the release script
RTL_$(GRADE_PART) = $(call design_list,$(GRADE_PART),d["files"])
RTL_$(GRADE_TOP) = $(call design_list,$(GRADE_TOP),d["files"])

define grade_synth_rule
build/$(1)/synth.sha256: $(GRADE_SRC)/.patched FORCE
	$$(call digest,$$(RTL_$(1)) $$(SDC_$(1)) designs/$(1).json $$(SYNTH_SCRIPT) tools/tools.mk,$$(SYNTH_SDC_$(1)) $$(BLACKBOXES_$(1)) $$(RESETS_$(1)) $$(GRADE_SYNTH_ENV))

build/$(1)/synth.v: build/$(1)/synth.sha256
	$$(call logged,$(1): synthesis,env LEVEL=$$(MODULE_$(1)) OUT=build/$(1) THREADS=$$(THREADS) RTL_FILES="$$(RTL_$(1))" SYNTH_SDC=$$(SYNTH_SDC_$(1)) BLACKBOXES="$$(BLACKBOXES_$(1))" RESETS="$$(RESETS_$(1))" BLOCK_LIBS= $$(GRADE_SYNTH_ENV) $$(SYNTH) $$(SYNTH_FLAGS) $$(SYNTH_SCRIPT),build/$(1)/synth.log)
	@grep '^threshold' build/$(1)/synth.log
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_synth_rule,$(level))))

grade-synth: $(GRADE_LEVELS:%=build/%/synth.v)

# Layout stages, as for the release level of the same module
grade_stage_input = $(if $(PREVIOUS_$(MODULE_$(1))_$(2)),build/$(1)/$(PREVIOUS_$(MODULE_$(1))_$(2)).odb,build/$(1)/synth.v)
grade_stage_inputs = $(filter-out $(addprefix flow/$(MODULE_$(1))/,$(addsuffix .tcl,$(filter-out $(2),$(STAGES_$(MODULE_$(1))) views))),$(wildcard flow/common/* flow/$(MODULE_$(1))/*)) $(SDC_$(1)) tools/tools.mk

define grade_stage_rule
build/$(1)/$(2).sha256: $(3) $(if $(filter $(GRADE_TOP),$(1)),$(GRADE_PART_VIEWS)) FORCE
	$$(call digest,$(3) $(if $(filter $(GRADE_TOP),$(1)),$(GRADE_PART_VIEWS)) $$(call grade_stage_inputs,$(1),$(2)),$(2) $$(GRADE_FLOW_ENV_$(1)))

build/$(1)/$(2).odb build/$(1)/$(2).def &: build/$(1)/$(2).sha256
	$$(call logged,$(1): $(2),env LEVEL=$$(MODULE_$(1)) OUT=build/$(1) NETLIST=build/$(1)/synth.v SDC_FILES="$$(SDC_$(1))" THREADS=$$(THREADS) $$(GRADE_FLOW_ENV_$(1)) $$(PNR) $$(PNR_FLAGS) flow/$(MODULE_$(1))/$(2).tcl,build/$(1)/$(2).log)
	@test -s build/$(1)/$(2).odb -a -s build/$(1)/$(2).def || { echo "$(1): $(2) wrote no database or DEF"; exit 1; }
endef
$(foreach level,$(GRADE_LEVELS),$(foreach stage,$(STAGES_$(MODULE_$(level))),$(eval $(call grade_stage_rule,$(level),$(stage),$(call grade_stage_input,$(level),$(stage))))))

# Partition views for the grade's top, one corner a session
build/$(GRADE_PART)/views.sha256: build/$(GRADE_PART)/$(VIEW_STAGE).odb FORCE
	$(call digest,build/$(GRADE_PART)/$(VIEW_STAGE).odb constraints/grade/vrc_part_views.sdc $(call grade_stage_inputs,$(GRADE_PART),views),$(VIEW_STAGE) $(GRADE_FLOW_ENV_$(GRADE_PART)))

$(GRADE_PART_VIEWS) &: build/$(GRADE_PART)/views.sha256
	@for corner in SS TT FF; do \
	  echo "$(GRADE_PART): $$corner view"; \
	  log=build/$(GRADE_PART)/views_$$corner.log; \
	  env LEVEL=vrc_part OUT=build/$(GRADE_PART) CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) VIEW_SDC=1 \
	    SDC_FILES=constraints/grade/vrc_part_views.sdc THREADS=$(THREADS) $(GRADE_FLOW_ENV_$(GRADE_PART)) \
	    $(PNR) $(PNR_FLAGS) flow/vrc_part/views.tcl > $$log 2>&1 || \
	    { tail -n 40 $$log; echo "$(GRADE_PART): $$corner view failed, see $$log"; exit 1; }; \
	done
	@test -s build/$(GRADE_PART)/views/vrc_part.lef || { echo "$(GRADE_PART): the views hold no LEF"; exit 1; }

grade-flow: $(GRADE_LEVELS:%=build/%/final.odb) $(GRADE_PART_VIEWS)

# Netlists and GDS of the grade's routed levels
$(GRADE_LEVELS:%=build/%/final.v): build/%/final.v: build/%/final.odb flow/netlist.tcl
	$(call logged,$*: netlist,env LEVEL=$(MODULE_$*) OUT=build/$* THREADS=$(THREADS) $(GRADE_FLOW_ENV_$*) $(PNR) $(PNR_FLAGS) flow/netlist.tcl,build/$*/netlist.log)

build/$(GRADE_PART)/final.gds: build/$(GRADE_PART)/final.def flow/gds.py
	$(call logged,$(GRADE_PART): GDS,$(LAYOUT_PYTHON) flow/gds.py $< $@ $(GDS_BLACK_BOXES),build/$(GRADE_PART)/gds.log)

build/$(GRADE_TOP)/final.gds: build/$(GRADE_TOP)/final.def build/$(GRADE_PART)/final.gds $(GRADE_PART_VIEWS) flow/gds.py
	$(call logged,$(GRADE_TOP): GDS,$(LAYOUT_PYTHON) flow/gds.py $< $@ --lef build/$(GRADE_PART)/views/vrc_part.lef --cells build/$(GRADE_PART)/final.gds $(GDS_BLACK_BOXES),build/$(GRADE_TOP)/gds.log)

grade-layout: $(GRADE_LEVELS:%=build/%/final.gds) $(GRADE_LEVELS:%=build/%/final.v) $(GRADE_PART_VIEWS)
grade: grade-layout

# Releases 1.0, 1.1 and 1.2 as they stand under build/, against their signed-off DEFs
.PHONY: release-defs
release-defs:
	@echo "release 1.0, 1.1 and 1.2 DEFs against grade/release_defs.sha256"
	@sha256sum --check --strict grade/release_defs.sha256

# Floorplan and scan targets on the grade's first placement, with the utilization band
.PHONY: grade-targets
grade-targets:
	$(PYTHON) scripts/check_targets.py --part build/$(GRADE_PART)/place.def --top build/$(GRADE_TOP)/place.def \
	  --lef build/$(GRADE_PART)/views/vrc_part.lef

# The top's IR analysis reads the release bumps file, made from the release grid: show that the
# grade's grid gives the same file
.PHONY: grade-bumps
grade-bumps:
	@mkdir -p build/checks/grade1100
	$(PYTHON) flow/vrc_top/bumps.py build/$(GRADE_TOP)/pdn.def -o build/checks/grade1100/vrc_top.bumps.toml
	@cmp signoff/vrc_top.bumps.toml build/checks/grade1100/vrc_top.bumps.toml && \
	  echo "grade1100: the grade's grid gives signoff/vrc_top.bumps.toml unchanged"

# Picture of the grade's routed top for the run record
runs/vrc_top_1100_final.png: build/$(GRADE_TOP)/final.def flow/picture.tcl $(GRADE_PART_VIEWS)
	$(call logged,$(GRADE_TOP): picture,env QT_QPA_PLATFORM=offscreen LEVEL=vrc_top OUT=build/$(GRADE_TOP) PART_OUT=build/$(GRADE_PART) STAGE=final IMAGE=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl,build/$(GRADE_TOP)/picture.log)
