# Equivalence of the netlists with the RTL

EQUIV_LEVELS := vrc_part vrc_top
EQUIV_ECO := vrc_top_eco1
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

# Top module of each level. The ECO top is still the module vrc_top.
EQUIV_TOP_vrc_part := vrc_part
EQUIV_TOP_vrc_top := vrc_top
EQUIV_TOP_vrc_top_eco1 := vrc_top

# Job settings by level. Scan outputs carry the chains, which the RTL lacks, so they are left
# out on both sides, and scan_en is held low. The top makes its own test_mode in the TAP.
EQUIV_UNCHECKED_PORTS := scan_out
EQUIV_PHYSICAL_CELLS := FILLER* TAPCELL* DECAP*
EQUIV_BOXES_vrc_part :=
EQUIV_BOXES_vrc_top := vrc_part
EQUIV_CONSTANTS_vrc_part := scan_en: 0, test_mode: 0
EQUIV_CONSTANTS_vrc_top := scan_en: 0
EQUIV_CONTROL_RULE_vrc_part := on
EQUIV_CONTROL_RULE_vrc_top := off
EQUIV_BOXES_vrc_top_eco1 := $(EQUIV_BOXES_vrc_top)
EQUIV_CONSTANTS_vrc_top_eco1 := $(EQUIV_CONSTANTS_vrc_top)
EQUIV_CONTROL_RULE_vrc_top_eco1 := $(EQUIV_CONTROL_RULE_vrc_top)
EQUIV_WALL_S := 900
EQUIV_MEMORY_GB := 16

# Lists read from the design files
equiv_design = $(shell $(EQUIV_PYTHON) -c 'import json; d = json.load(open("designs/$(1).json")); print($(2))')
equiv_comma := ,
equiv_space := $(subst ,, )
equiv_join = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))
$(foreach level,$(EQUIV_LEVELS) $(EQUIV_ECO),$(eval EQUIV_RTL_$(level) := $(call equiv_design,$(level)," ".join(d["files"]))))
$(foreach level,$(EQUIV_LEVELS) $(EQUIV_ECO),$(eval EQUIV_CLOCKS_$(level) := $(call equiv_join,$(call equiv_design,$(level)," ".join(clock["port"] for clock in d["clocks"])))))

# Source prerequisites of each reference. The ECO's patched copy is written by one rule, which
# touches its .patched file, so the reference waits for that rule rather than for each file.
EQUIV_SOURCES_vrc_part := $(EQUIV_RTL_vrc_part)
EQUIV_SOURCES_vrc_top := $(EQUIV_RTL_vrc_top)
EQUIV_SOURCES_vrc_top_eco1 := build/eco1/src/.patched

.PHONY: equiv equiv-synth equiv-mutant eco-equiv eco-equiv-release

# Reference of each level: the RTL as word-level cells, with the partition and SRAMs as boxes
define equiv_reference_rule
build/equiv/$(1)/ref.v: $$(EQUIV_SOURCES_$(1)) designs/$(1).json tools/equiv.mk
	@mkdir -p $$(@D)
	@echo "$(1): equivalence reference"
	@$$(SYNTH) ref --top $$(EQUIV_TOP_$(1)) $$(EQUIV_LIBS:%=--lib %) $$(EQUIV_BOXES_$(1):%=--blackbox %) \
	  $$(EQUIV_UNCHECKED_PORTS:%=--remove-port %) --threads $$(EQUIV_THREADS) \
	  --findings $$(@D)/ref.findings -o $$@ $$(EQUIV_RTL_$(1)) > $$(@D)/ref.log 2>&1 || \
	  { tail -n 20 $$(@D)/ref.log; echo "$(1): equivalence reference failed, see $$(@D)/ref.log"; exit 1; }
endef
$(foreach level,$(EQUIV_LEVELS) $(EQUIV_ECO),$(eval $(call equiv_reference_rule,$(level))))

# One check: level, name, netlist, expected verdict, options of the netlist copy, the synthesis
# folder whose stages guide the search, and a command run after a verdict as expected. eqcheck
# wants its inputs one folder below the folder that it runs in, as copies.
define equiv_check_rule
build/equiv/$(1)/$(2)/result: build/equiv/$(1)/ref.v $(3) $(6)/synth.v \
    scripts/equiv_netlist.py tools/equiv.yaml tools/equiv_run.sh tools/equiv.mk
	@rm -rf $$(@D)
	@mkdir -p $$(@D)/in $$(@D)/out
	@cp build/equiv/$(1)/ref.v build/equiv/$(1)/ref.v.boxes $$(@D)/in/
	@cp -r $(6)/synth_stages $$(@D)/in/stages
	@$$(EQUIV_PYTHON) scripts/equiv_netlist.py $(3) $$(@D)/in/net.v --top $$(EQUIV_TOP_$(1)) \
	  $$(EQUIV_UNCHECKED_PORTS:%=--remove-port %) $$(EQUIV_PHYSICAL_CELLS:%=--drop-cells '%') $(5)
	@sed -e 's|@TOP@|$$(EQUIV_TOP_$(1))|' -e "s|@LIBS@|$$(call equiv_join,$$(EQUIV_LIBS:%='%'))|" \
	  -e 's|@CLOCKS@|$$(EQUIV_CLOCKS_$(1))|' -e 's|@CONSTANTS@|$$(EQUIV_CONSTANTS_$(1))|' \
	  -e 's|@CONTROL_RULE@|$$(EQUIV_CONTROL_RULE_$(1))|' -e 's|@WALL@|$$(EQUIV_WALL_S)|' \
	  -e 's|@MEMORY@|$$(EQUIV_MEMORY_GB)|' -e 's|@THREADS@|$$(EQUIV_THREADS)|' tools/equiv.yaml > $$(@D)/job.yaml
	@EQ="$$(EQ)" EQ_FLAGS="$$(EQ_FLAGS)" tools/equiv_run.sh $$(@D) $(4) "$(1) $(2)"$(if $(7), && $(7))
endef
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_check_rule,$(level),final,build/$(level)/final.v,equivalent,,build/$(level))))
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_check_rule,$(level),synth,build/$(level)/synth.v,equivalent,,build/$(level))))

# A copy of the top's routed netlist with one gate at an output port swapped for its complement,
# which the check must find
$(eval $(call equiv_check_rule,vrc_top,mutant,build/vrc_top/final.v,different,--mutate,build/vrc_top))

equiv: $(EQUIV_LEVELS:%=build/equiv/%/final/result)
equiv-synth: $(EQUIV_LEVELS:%=build/equiv/%/synth/result)
equiv-mutant: build/equiv/vrc_top/mutant/result

# ECO 1 top against the patched RTL: the netlist of the ECO database and the patched top's
# synthesis. Until the ECO database exists, EQUIV_ECO_NETLIST=build/vrc_top_eco1/synth.v stands
# in for its netlist. The release 1.0 top netlist must differ, because it lacks MERGE.
EQUIV_ECO_NETLIST ?= build/vrc_top_eco1/final.v

# Fail a pass that leaves any compare point open, skipped or one-sided, or that drops instances
equiv_points = $(EQUIV_PYTHON) -c 'import json, sys; \
  report = json.load(open(sys.argv[1])); comparison = report["comparison"]; counted = report["counted"]; \
  left = ["%s %s %d" % (design["role"], kind, count) for design in report["designs"] \
    for kind, count in list(design["compare_points"].items()) + list(design["compare_points"]["skipped"].items()) \
    if kind in ("open", "agreed_open", "one_sided", "broken", "cell_mismatch", "unconnected", "no_driver", \
      "multi_driver", "combinational_loop", "opaque_internal") and count]; \
  left += ["instances dropped %s" % counted["instances_dropped"]] if any(counted["instances_dropped"]) else []; \
  left += ["sinks let off %d" % counted["sinks_let_off"]] if counted["sinks_let_off"] else []; \
  left += ["%d of %d points compared" % (comparison["compare_points_compared"], comparison["compare_points_comparable"])] \
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"] else []; \
  print("  %d of %d points compared, %d outputs and %d box pins, registers %d and %d; not compared: %s" % ( \
    comparison["compare_points_compared"], comparison["compare_points_comparable"], counted["outputs_compared"], \
    counted["box_pins_compared"], *counted["stores"], ", ".join(left) or "none")); \
  sys.exit(1 if left else 0)' $(1)/out/report.json

$(eval $(call equiv_check_rule,vrc_top_eco1,final,$(EQUIV_ECO_NETLIST),equivalent,,build/vrc_top_eco1,$$(call equiv_points,$$(@D))))
$(eval $(call equiv_check_rule,vrc_top_eco1,synth,build/vrc_top_eco1/synth.v,equivalent,,build/vrc_top_eco1,$$(call equiv_points,$$(@D))))
$(eval $(call equiv_check_rule,vrc_top_eco1,release,build/vrc_top/final.v,different,,build/vrc_top))

# Record which netlist the ECO check read, so that a result of the stand-in is redone for the
# real netlist
build/equiv/vrc_top_eco1/netlist.name: FORCE
	@mkdir -p $(@D)
	@echo '$(EQUIV_ECO_NETLIST)' | cmp -s - $@ || echo '$(EQUIV_ECO_NETLIST)' > $@
build/equiv/vrc_top_eco1/final/result: build/equiv/vrc_top_eco1/netlist.name

eco-equiv: $(addprefix build/equiv/vrc_top_eco1/,final/result synth/result release/result)
eco-equiv-release: build/equiv/vrc_top_eco1/release/result

# Speed grade 1.10 GHz: both levels against the grade's own copy of the sources, each with the
# settings of its module, and every compare point closed as for the ECO. Point
# EQUIV_GRADE_BUILD_LEVEL at another folder to check a copy of that level's netlists.
EQUIV_GRADE := vrc_part_1100 vrc_top_1100
EQUIV_MODULE_vrc_part_1100 := vrc_part
EQUIV_MODULE_vrc_top_1100 := vrc_top
EQUIV_GRADE_BUILD_vrc_part_1100 ?= build/vrc_part_1100
EQUIV_GRADE_BUILD_vrc_top_1100 ?= build/vrc_top_1100

define equiv_grade_settings
EQUIV_TOP_$(1) := $(EQUIV_TOP_$(EQUIV_MODULE_$(1)))
EQUIV_BOXES_$(1) := $(EQUIV_BOXES_$(EQUIV_MODULE_$(1)))
EQUIV_CONSTANTS_$(1) := $(EQUIV_CONSTANTS_$(EQUIV_MODULE_$(1)))
EQUIV_CONTROL_RULE_$(1) := $(EQUIV_CONTROL_RULE_$(EQUIV_MODULE_$(1)))
EQUIV_RTL_$(1) := $(call equiv_design,$(1)," ".join(d["files"]))
EQUIV_CLOCKS_$(1) := $(call equiv_join,$(call equiv_design,$(1)," ".join(clock["port"] for clock in d["clocks"])))
EQUIV_SOURCES_$(1) := build/grade1100/src/.patched
endef
$(foreach level,$(EQUIV_GRADE),$(eval $(call equiv_grade_settings,$(level))))
$(foreach level,$(EQUIV_GRADE),$(eval $(call equiv_reference_rule,$(level))))
$(foreach level,$(EQUIV_GRADE),$(foreach stage,final synth,$(eval $(call equiv_check_rule,$(level),$(stage),$(EQUIV_GRADE_BUILD_$(level))/$(stage).v,equivalent,,$(EQUIV_GRADE_BUILD_$(level)),$$(call equiv_points,$$(@D))))))

# Record which folder each check read, so that a result of another folder is redone
define equiv_grade_build_rule
build/equiv/$(1)/build.name: FORCE
	@mkdir -p $$(@D)
	@echo '$$(EQUIV_GRADE_BUILD_$(1))' | cmp -s - $$@ || echo '$$(EQUIV_GRADE_BUILD_$(1))' > $$@
build/equiv/$(1)/final/result build/equiv/$(1)/synth/result: build/equiv/$(1)/build.name
endef
$(foreach level,$(EQUIV_GRADE),$(eval $(call equiv_grade_build_rule,$(level))))

.PHONY: grade-equiv
grade-equiv: $(foreach level,$(EQUIV_GRADE),build/equiv/$(level)/final/result build/equiv/$(level)/synth/result)

# Production base (release 1.3): the final netlists of both levels, spare cells included,
# against the grade's own copy of the sources, with the grade's design files and settings.
# The spare gates' outputs are open and the spare flops feed only the next scan input, which
# scan_en held low never selects, so they reach no compare point. Point
# EQUIV_SPARE_BUILD_LEVEL at another folder to check a copy.
EQUIV_SPARE := vrc_part_1100_spare vrc_top_1100_spare
EQUIV_GRADE_OF_vrc_part_1100_spare := vrc_part_1100
EQUIV_GRADE_OF_vrc_top_1100_spare := vrc_top_1100
EQUIV_SPARE_BUILD_vrc_part_1100_spare ?= build/vrc_part_1100_spare
EQUIV_SPARE_BUILD_vrc_top_1100_spare ?= build/vrc_top_1100_spare

define equiv_spare_settings
EQUIV_TOP_$(1) := $(EQUIV_TOP_$(EQUIV_GRADE_OF_$(1)))
EQUIV_BOXES_$(1) := $(EQUIV_BOXES_$(EQUIV_GRADE_OF_$(1)))
EQUIV_CONSTANTS_$(1) := $(EQUIV_CONSTANTS_$(EQUIV_GRADE_OF_$(1)))
EQUIV_CONTROL_RULE_$(1) := $(EQUIV_CONTROL_RULE_$(EQUIV_GRADE_OF_$(1)))
EQUIV_CLOCKS_$(1) := $(EQUIV_CLOCKS_$(EQUIV_GRADE_OF_$(1)))
endef
$(foreach level,$(EQUIV_SPARE),$(eval $(call equiv_spare_settings,$(level))))

# The reference is the grade's own
define equiv_spare_reference_rule
build/equiv/$(1)/ref.v: build/equiv/$(EQUIV_GRADE_OF_$(1))/ref.v
	@mkdir -p $$(@D)
	cp build/equiv/$(EQUIV_GRADE_OF_$(1))/ref.v build/equiv/$(EQUIV_GRADE_OF_$(1))/ref.v.boxes $$(@D)/
endef
$(foreach level,$(EQUIV_SPARE),$(eval $(call equiv_spare_reference_rule,$(level))))
# The synthesis stages that guide the search are the grade's, whose netlist the level starts from
$(foreach level,$(EQUIV_SPARE),$(eval $(call equiv_check_rule,$(level),final,$(EQUIV_SPARE_BUILD_$(level))/final.v,equivalent,,$(EQUIV_GRADE_BUILD_$(EQUIV_GRADE_OF_$(level))),$$(call equiv_points,$$(@D)))))

.PHONY: spare-equiv
spare-equiv: $(foreach level,$(EQUIV_SPARE),build/equiv/$(level)/final/result)
