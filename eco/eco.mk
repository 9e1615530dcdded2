# ECO 1: the tie rule option, made on the release 1.0 top
# The Makefile includes this file. The patches in eco/ apply to a copy of the released sources
# under build/eco1/src, so that the released RTL, testbench and model stay as they are.

ECO_SRC := build/eco1/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model

.PHONY: eco-sources

# Copy the sources and apply the patches, whenever their content changes
build/eco1/src.sha256: FORCE
	$(call digest,$(foreach dir,$(ECO_COPIED),$(shell find $(dir) -type f -not -name '*.pyc' -not -path '*/__pycache__/*')) $(ECO_PATCHES),$(ECO_COPIED))

$(ECO_SRC)/.patched: build/eco1/src.sha256
	@echo "eco1: patched sources"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || \
	    { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-sources: $(ECO_SRC)/.patched

# Synthesis of the patched top, by the release top's script and settings
ECO_BUILD := build/vrc_top_eco1
RTL_eco1 = $(call design_list,vrc_top_eco1,d["files"])

$(ECO_BUILD)/synth.sha256: $(ECO_SRC)/.patched FORCE
	$(call digest,$(RTL_eco1) $(wildcard constraints/vrc_top_*.sdc) designs/vrc_top_eco1.json $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_SDC_vrc_top) $(BLACKBOXES_vrc_top) $(RESETS_vrc_top))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sha256
	$(call logged,vrc_top eco1: synthesis,env LEVEL=vrc_top OUT=$(ECO_BUILD) THREADS=$(THREADS) RTL_FILES="$(RTL_eco1)" SYNTH_SDC=$(SYNTH_SDC_vrc_top) BLACKBOXES="$(BLACKBOXES_vrc_top)" RESETS="$(RESETS_vrc_top)" BLOCK_LIBS= $(SYNTH) $(SYNTH_FLAGS) $(SYNTH_SCRIPT),$(ECO_BUILD)/synth.log)
	@grep '^threshold' $(ECO_BUILD)/synth.log

# Cones of the changed and new registers, taken from the patched top's netlist
$(ECO_BUILD)/eco_cones.tcl: $(ECO_BUILD)/synth.v eco/registers.txt scripts/eco_cones.py scripts/netlist.py
	$(call logged,vrc_top eco1: cones,$(PYTHON) scripts/eco_cones.py $< --registers eco/registers.txt -o $@,$(ECO_BUILD)/cones.log)
	@cat $(ECO_BUILD)/cones.log

# The ECO round on the routed release database, then the final database and its reports. The
# round reads the release top's final stage and the partition's views, and the top's modes.
ECO_STAGE_INPUTS = build/vrc_top/final.odb $(ECO_BUILD)/eco_cones.tcl $(PART_VIEWS) $(SDC_vrc_top) \
  $(wildcard flow/common/*.tcl) flow/vrc_top_eco1/eco.tcl tools/tools.mk
ECO_FINAL_INPUTS = $(ECO_BUILD)/eco.odb $(PART_VIEWS) $(SDC_vrc_top) $(wildcard flow/common/*.tcl) \
  flow/vrc_top_eco1/final.tcl tools/tools.mk

$(ECO_BUILD)/eco.sha256: $(ECO_STAGE_INPUTS) FORCE
	$(call digest,$(ECO_STAGE_INPUTS),eco)

$(ECO_BUILD)/eco.odb $(ECO_BUILD)/eco.def &: $(ECO_BUILD)/eco.sha256
	$(call logged,vrc_top eco1: eco,env LEVEL=vrc_top OUT=$(ECO_BUILD) START_DB=build/vrc_top/final.odb ECO_CONES=$(ECO_BUILD)/eco_cones.tcl SDC_FILES="$(SDC_vrc_top)" THREADS=$(THREADS) $(PNR) $(PNR_FLAGS) flow/vrc_top_eco1/eco.tcl,$(ECO_BUILD)/eco.log)
	@test -s $(ECO_BUILD)/eco.odb -a -s $(ECO_BUILD)/eco.def || { echo "vrc_top eco1: eco wrote no database or DEF"; exit 1; }

$(ECO_BUILD)/final.sha256: $(ECO_FINAL_INPUTS) FORCE
	$(call digest,$(ECO_FINAL_INPUTS),final)

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.spef &: $(ECO_BUILD)/final.sha256
	$(call logged,vrc_top eco1: final,env LEVEL=vrc_top OUT=$(ECO_BUILD) SDC_FILES="$(SDC_vrc_top)" THREADS=$(THREADS) $(PNR) $(PNR_FLAGS) flow/vrc_top_eco1/final.tcl,$(ECO_BUILD)/final.log)
	@test -s $(ECO_BUILD)/final.odb -a -s $(ECO_BUILD)/final.def || { echo "vrc_top eco1: final wrote no database or DEF"; exit 1; }

# Netlist and GDS of the ECO top, as for the release levels
$(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb flow/netlist.tcl
	$(call logged,vrc_top eco1: netlist,env LEVEL=vrc_top OUT=$(ECO_BUILD) THREADS=$(THREADS) $(PNR) $(PNR_FLAGS) flow/netlist.tcl,$(ECO_BUILD)/netlist.log)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def build/vrc_part/final.gds $(PART_VIEWS) flow/gds.py
	$(call logged,vrc_top eco1: GDS,$(LAYOUT_PYTHON) flow/gds.py $< $@ --lef build/vrc_part/views/vrc_part.lef --cells build/vrc_part/final.gds $(GDS_BLACK_BOXES),$(ECO_BUILD)/gds.log)

# Picture of the ECO's cells, highlighted on the top around the tile buffer
runs/vrc_top_eco1_cells.png: $(ECO_BUILD)/final.def flow/vrc_top_eco1/picture.tcl $(PART_VIEWS)
	$(call logged,vrc_top eco1: picture,env QT_QPA_PLATFORM=offscreen OUT=$(ECO_BUILD) IMAGE=$@ $(OPENROAD) -no_init -no_splash -exit flow/vrc_top_eco1/picture.tcl,$(ECO_BUILD)/picture.log)

.PHONY: eco eco-layout
eco-layout: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v
eco: eco-layout

# The patched reference model's tests, and the ECO's cases written again by its generator, which
# must equal the committed ones
.PHONY: eco-model
eco-model: $(ECO_SRC)/.patched
	@rm -rf build/eco1/cases
	@mkdir -p build/eco1/cases
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --eco-cases build/eco1/cases
	@diff -r -q build/eco1/cases eco/cases || { echo "eco1: eco/cases differ from what the patched generator writes"; exit 1; }
	$(PYTHON) -m pytest -q $(ECO_SRC)/model
