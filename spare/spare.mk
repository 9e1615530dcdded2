# Production base of the 1.10 GHz grade, with spare cells and decap (release 1.3)
# The Makefile includes this file after grade/checks.mk. Both levels start from the grade's
# synthesized netlists and from the grade's database after scan insertion, which holds its
# floorplan, grid, pins and scan flops; the layout is new from global placement on. The stages
# are the release levels' own, and flow/spare/ adds the spare groups at global placement and
# decap before detailed routing.

SPARE_PART := vrc_part_1100_spare
SPARE_TOP := vrc_top_1100_spare
SPARE_LEVELS := $(SPARE_PART) $(SPARE_TOP)
SPARE_GRADE_$(SPARE_PART) := $(GRADE_PART)
SPARE_GRADE_$(SPARE_TOP) := $(GRADE_TOP)
MODULE_$(SPARE_PART) := vrc_part
MODULE_$(SPARE_TOP) := vrc_top
SDC_$(SPARE_PART) := $(SDC_$(GRADE_PART))
SDC_$(SPARE_TOP) := $(SDC_$(GRADE_TOP))
SPARE_FIRST_STAGE := scan_swap
SPARE_STAGES := place_global place cts repair groute route final
SPARE_FLOW_ENV_$(SPARE_PART) := $(GRADE_FLOW_ENV_$(GRADE_PART))
SPARE_FLOW_ENV_$(SPARE_TOP) := PART_OUT=build/$(SPARE_PART)
SPARE_PART_VIEWS := $(addprefix build/$(SPARE_PART)/views/,vrc_part.lef vrc_part_SS.lib vrc_part_TT.lib vrc_part_FF.lib)

.PHONY: spare-flow spare-layout spare

# The grade's netlist and scan database, copied; the copies must keep the grade's digests
define spare_start_rule
build/$(1)/synth.v: build/$(SPARE_GRADE_$(1))/synth.v
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/$(SPARE_FIRST_STAGE).odb build/$(1)/$(SPARE_FIRST_STAGE).def &: build/$(SPARE_GRADE_$(1))/$(SPARE_FIRST_STAGE).odb build/$(SPARE_GRADE_$(1))/$(SPARE_FIRST_STAGE).def
	@mkdir -p $$(@D)
	cp build/$(SPARE_GRADE_$(1))/$(SPARE_FIRST_STAGE).odb build/$(SPARE_GRADE_$(1))/$(SPARE_FIRST_STAGE).def $$(@D)/
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_start_rule,$(level))))

# Layout stages from global placement on. A stage runs flow/spare/STAGE.tcl where that file
# exists, which sources the module's own script, or else the module's script.
spare_script = $(if $(wildcard flow/spare/$(2).tcl),flow/spare/$(2).tcl,flow/$(MODULE_$(1))/$(2).tcl)
spare_stage_input = $(if $(filter $(SPARE_FIRST_STAGE),$(PREVIOUS_$(MODULE_$(1))_$(2))),build/$(1)/$(SPARE_FIRST_STAGE).odb,build/$(1)/$(PREVIOUS_$(MODULE_$(1))_$(2)).odb)
spare_stage_inputs = $(call grade_stage_inputs,$(1),$(2)) flow/spare/spare.tcl $(wildcard flow/spare/$(2).tcl)

define spare_stage_rule
build/$(1)/$(2).sha256: $(3) $(if $(filter $(SPARE_TOP),$(1)),$(SPARE_PART_VIEWS)) FORCE
	$$(call digest,$(3) $(if $(filter $(SPARE_TOP),$(1)),$(SPARE_PART_VIEWS)) $$(call spare_stage_inputs,$(1),$(2)),$(2) $$(SPARE_FLOW_ENV_$(1)))

build/$(1)/$(2).odb build/$(1)/$(2).def &: build/$(1)/$(2).sha256 build/$(1)/synth.v
	$$(call logged,$(1): $(2),env LEVEL=$$(MODULE_$(1)) OUT=build/$(1) NETLIST=build/$(1)/synth.v SDC_FILES="$$(SDC_$(1))" THREADS=$$(THREADS) $$(SPARE_FLOW_ENV_$(1)) $$(PNR) $$(PNR_FLAGS) $$(call spare_script,$(1),$(2)),build/$(1)/$(2).log)
	@test -s build/$(1)/$(2).odb -a -s build/$(1)/$(2).def || { echo "$(1): $(2) wrote no database or DEF"; exit 1; }
endef
$(foreach level,$(SPARE_LEVELS),$(foreach stage,$(SPARE_STAGES),$(eval $(call spare_stage_rule,$(level),$(stage),$(call spare_stage_input,$(level),$(stage))))))

# Partition views for the release's top, one corner a session
build/$(SPARE_PART)/views.sha256: build/$(SPARE_PART)/$(VIEW_STAGE).odb FORCE
	$(call digest,build/$(SPARE_PART)/$(VIEW_STAGE).odb constraints/grade/vrc_part_views.sdc $(call grade_stage_inputs,$(SPARE_PART),views),$(VIEW_STAGE) $(SPARE_FLOW_ENV_$(SPARE_PART)))

$(SPARE_PART_VIEWS) &: build/$(SPARE_PART)/views.sha256
	@for corner in SS TT FF; do \
	  echo "$(SPARE_PART): $$corner view"; \
	  log=build/$(SPARE_PART)/views_$$corner.log; \
	  env LEVEL=vrc_part OUT=build/$(SPARE_PART) CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) VIEW_SDC=1 \
	    SDC_FILES=constraints/grade/vrc_part_views.sdc THREADS=$(THREADS) $(SPARE_FLOW_ENV_$(SPARE_PART)) \
	    $(PNR) $(PNR_FLAGS) flow/vrc_part/views.tcl > $$log 2>&1 || \
	    { tail -n 40 $$log; echo "$(SPARE_PART): $$corner view failed, see $$log"; exit 1; }; \
	done
	@test -s build/$(SPARE_PART)/views/vrc_part.lef || { echo "$(SPARE_PART): the views hold no LEF"; exit 1; }

spare-flow: $(SPARE_LEVELS:%=build/%/final.odb) $(SPARE_PART_VIEWS)

# Netlists and GDS of the routed levels
$(SPARE_LEVELS:%=build/%/final.v): build/%/final.v: build/%/final.odb flow/netlist.tcl
	$(call logged,$*: netlist,env LEVEL=$(MODULE_$*) OUT=build/$* THREADS=$(THREADS) $(SPARE_FLOW_ENV_$*) $(PNR) $(PNR_FLAGS) flow/netlist.tcl,build/$*/netlist.log)

build/$(SPARE_PART)/final.gds: build/$(SPARE_PART)/final.def flow/gds.py
	$(call logged,$(SPARE_PART): GDS,$(LAYOUT_PYTHON) flow/gds.py $< $@ $(GDS_BLACK_BOXES),build/$(SPARE_PART)/gds.log)

build/$(SPARE_TOP)/final.gds: build/$(SPARE_TOP)/final.def build/$(SPARE_PART)/final.gds $(SPARE_PART_VIEWS) flow/gds.py
	$(call logged,$(SPARE_TOP): GDS,$(LAYOUT_PYTHON) flow/gds.py $< $@ --lef build/$(SPARE_PART)/views/vrc_part.lef --cells build/$(SPARE_PART)/final.gds $(GDS_BLACK_BOXES),build/$(SPARE_TOP)/gds.log)

spare-layout: $(SPARE_LEVELS:%=build/%/final.gds) $(SPARE_LEVELS:%=build/%/final.v) $(SPARE_PART_VIEWS)
spare: spare-layout

# Pictures of the routed levels for the run record: cells, decap (highlighted) and the spare
# groups (highlighted), with plain filler left out
runs/$(SPARE_PART)_final.png: build/$(SPARE_PART)/final.def flow/picture_spare.tcl
	$(call logged,$(SPARE_PART): picture,env QT_QPA_PLATFORM=offscreen LEVEL=vrc_part OUT=build/$(SPARE_PART) STAGE=final IMAGE=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture_spare.tcl,build/$(SPARE_PART)/picture.log)

runs/$(SPARE_TOP)_final.png: build/$(SPARE_TOP)/final.def flow/picture_spare.tcl $(SPARE_PART_VIEWS)
	$(call logged,$(SPARE_TOP): picture,env QT_QPA_PLATFORM=offscreen LEVEL=vrc_top OUT=build/$(SPARE_TOP) PART_OUT=build/$(SPARE_PART) STAGE=final IMAGE=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture_spare.tcl,build/$(SPARE_TOP)/picture.log)

.PHONY: spare-pictures
spare-pictures: runs/$(SPARE_PART)_final.png runs/$(SPARE_TOP)_final.png
