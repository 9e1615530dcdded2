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
