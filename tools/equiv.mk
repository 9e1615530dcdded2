# Equivalence of the netlists with the RTL

EQUIV_LEVELS := vrc_part vrc_top
EQUIV_PYTHON := $(or $(PYTHON),python3)
EQUIV_THREADS := $(or $(THREADS),4)

# eqcheck takes its thread count from the job file alone, and refuses --threads beside --config
EQ_FLAGS = --config

# Slow-corner libraries of the three thresholds, then the SRAMs, as synthesis reads them
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach threshold,RVT LVT SLVT, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(threshold)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(threshold)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(threshold)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(threshold)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(threshold)_SS_nldm_220123.lib) \
  $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram7_256x32.lib

# Job settings by level. Scan outputs carry the chains, which the RTL lacks, so they are left
# out on both sides, and scan_en is held low. The top makes its own test_mode in the TAP.
EQUIV_UNCHECKED_PORTS := scan_out
EQUIV_PHYSICAL_CELLS := FILLER* TAPCELL*
EQUIV_BOXES_vrc_part :=
EQUIV_BOXES_vrc_top := vrc_part
EQUIV_CONSTANTS_vrc_part := scan_en: 0, test_mode: 0
EQUIV_CONSTANTS_vrc_top := scan_en: 0
EQUIV_CONTROL_RULE_vrc_part := on
EQUIV_CONTROL_RULE_vrc_top := off
EQUIV_WALL_S := 900
EQUIV_MEMORY_GB := 16

# Lists read from the design files
equiv_design = $(shell $(EQUIV_PYTHON) -c 'import json; d = json.load(open("designs/$(1).json")); print($(2))')
equiv_comma := ,
equiv_space := $(subst ,, )
equiv_join = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))
$(foreach level,$(EQUIV_LEVELS),$(eval EQUIV_RTL_$(level) := $(call equiv_design,$(level)," ".join(d["files"]))))
$(foreach level,$(EQUIV_LEVELS),$(eval EQUIV_CLOCKS_$(level) := $(call equiv_join,$(call equiv_design,$(level)," ".join(clock["port"] for clock in d["clocks"])))))

.PHONY: equiv equiv-synth equiv-mutant

# Reference of each level: the RTL as word-level cells, with the partition and SRAMs as boxes
define equiv_reference_rule
build/equiv/$(1)/ref.v: $$(EQUIV_RTL_$(1)) designs/$(1).json tools/equiv.mk
	@mkdir -p $$(@D)
	@echo "$(1): equivalence reference"
	@$$(SYNTH) ref --top $(1) $$(EQUIV_LIBS:%=--lib %) $$(EQUIV_BOXES_$(1):%=--blackbox %) \
	  $$(EQUIV_UNCHECKED_PORTS:%=--remove-port %) --threads $$(EQUIV_THREADS) \
	  --findings $$(@D)/ref.findings -o $$@ $$(EQUIV_RTL_$(1)) > $$(@D)/ref.log 2>&1 || \
	  { tail -n 20 $$(@D)/ref.log; echo "$(1): equivalence reference failed, see $$(@D)/ref.log"; exit 1; }
endef
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_reference_rule,$(level))))

# One check: level, name, netlist, expected verdict, options of the netlist copy. eqcheck wants
# its inputs one folder below the folder that it runs in, as copies.
define equiv_check_rule
build/equiv/$(1)/$(2)/result: build/equiv/$(1)/ref.v build/$(1)/$(3) build/$(1)/synth.v \
    scripts/equiv_netlist.py tools/equiv.yaml tools/equiv_run.sh tools/equiv.mk
	@rm -rf $$(@D)
	@mkdir -p $$(@D)/in $$(@D)/out
	@cp build/equiv/$(1)/ref.v build/equiv/$(1)/ref.v.boxes $$(@D)/in/
	@cp -r build/$(1)/synth_stages $$(@D)/in/stages
	@$$(EQUIV_PYTHON) scripts/equiv_netlist.py build/$(1)/$(3) $$(@D)/in/net.v --top $(1) \
	  $$(EQUIV_UNCHECKED_PORTS:%=--remove-port %) $$(EQUIV_PHYSICAL_CELLS:%=--drop-cells '%') $(5)
	@sed -e 's|@TOP@|$(1)|' -e "s|@LIBS@|$$(call equiv_join,$$(EQUIV_LIBS:%='%'))|" \
	  -e 's|@CLOCKS@|$$(EQUIV_CLOCKS_$(1))|' -e 's|@CONSTANTS@|$$(EQUIV_CONSTANTS_$(1))|' \
	  -e 's|@CONTROL_RULE@|$$(EQUIV_CONTROL_RULE_$(1))|' -e 's|@WALL@|$$(EQUIV_WALL_S)|' \
	  -e 's|@MEMORY@|$$(EQUIV_MEMORY_GB)|' -e 's|@THREADS@|$$(EQUIV_THREADS)|' tools/equiv.yaml > $$(@D)/job.yaml
	@EQ="$$(EQ)" EQ_FLAGS="$$(EQ_FLAGS)" tools/equiv_run.sh $$(@D) $(4) "$(1) $(2)"
endef
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_check_rule,$(level),final,final.v,equivalent,)))
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_check_rule,$(level),synth,synth.v,equivalent,)))

# A copy of the top's routed netlist with one gate at an output port swapped for its complement,
# which the check must find
$(eval $(call equiv_check_rule,vrc_top,mutant,final.v,different,--mutate))

equiv: $(EQUIV_LEVELS:%=build/equiv/%/final/result)
equiv-synth: $(EQUIV_LEVELS:%=build/equiv/%/synth/result)
equiv-mutant: build/equiv/vrc_top/mutant/result
