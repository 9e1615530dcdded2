# Rosebay-VRC build

THREADS ?= 8
PYTHON ?= python3
VERILATOR ?= verilator
SIGNOFF ?= signoff
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
OPENROAD ?= openroad

include tools/tools.mk
include tools/equiv.mk

LEVELS := vrc_part vrc_top
MODES := func shift capture mbist
PART_VIEWS := $(addprefix build/vrc_part/views/,vrc_part.lef vrc_part_SS.lib vrc_part_TT.lib vrc_part_FF.lib)

.PHONY: all synth floorplan place flow views netlists gds pictures final bench model early check signoff handoff ci clean FORCE
.DELETE_ON_ERROR:

all: flow

# Design lists, read from the design files
design_list = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/$(1).json")); print(" ".join($(2)))')
RTL_vrc_part := $(call design_list,vrc_part,d["files"])
RTL_vrc_top := $(call design_list,vrc_top,d["files"])
BENCH_FILES := $(call design_list,vrc_top,d["bench"]["files"])
BENCH_TOP := $(call design_list,vrc_top,[d["bench"]["top"]])
BENCH_RUNS := $(call design_list,vrc_top,[run.replace(" ", ",") for run in d["bench"]["plusargs"]])
BENCH_PERIOD := $(call design_list,vrc_top,[str(d["clocks"][0]["period_ns"])])

# Constraints of each level, the main mode first
SDC_vrc_part := $(MODES:%=constraints/vrc_part_%.sdc)
SDC_vrc_top := $(MODES:%=constraints/vrc_top_%.sdc)

# Synthesis settings. The top is built against capture, the mode in which the APB logic
# also runs on the core clock; the partitions are black boxes there.
SYNTH_SDC_vrc_part := constraints/vrc_part_func.sdc
SYNTH_SDC_vrc_top := constraints/vrc_top_capture.sdc
BLACKBOXES_vrc_part :=
BLACKBOXES_vrc_top := vrc_part
RESETS_vrc_part := rst_n
RESETS_vrc_top := rst_n presetn trst_n

# Write a digest of the inputs, and replace the old one only if it differs. A stage that
# depends on a digest is redone when the content of its inputs changes, whatever their dates.
define digest
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(sort $(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage and show the end of its log if it fails
define logged
	@echo "$(1)"
	@$(2) > $(3) 2>&1 || { tail -n 40 $(3); echo "$(1) failed, see $(3)"; exit 1; }
endef

# Synthesis
define synth_rule
build/$(1)/synth.sha256: FORCE
	$$(call digest,$$(RTL_$(1)) $$(wildcard constraints/$(1)_*.sdc) designs/$(1).json $$(SYNTH_SCRIPT) tools/tools.mk,$$(SYNTH_SDC_$(1)) $$(BLACKBOXES_$(1)) $$(RESETS_$(1)))

build/$(1)/synth.v: build/$(1)/synth.sha256
	$$(call logged,$(1): synthesis,env LEVEL=$(1) OUT=build/$(1) THREADS=$$(THREADS) RTL_FILES="$$(RTL_$(1))" SYNTH_SDC=$$(SYNTH_SDC_$(1)) BLACKBOXES="$$(BLACKBOXES_$(1))" RESETS="$$(RESETS_$(1))" BLOCK_LIBS= $$(SYNTH) $$(SYNTH_FLAGS) $$(SYNTH_SCRIPT),build/$(1)/synth.log)
	@grep '^threshold' build/$(1)/synth.log
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

synth: $(LEVELS:%=build/%/synth.v)

# Layout stages: each script in flow/LEVEL that saves a stage. A stage continues from the
# stage that its load_stage names, or from the netlist, and writes build/LEVEL/STAGE.odb with a
# DEF beside it. The top's stages also read the partition's views.
stages = $(basename $(notdir $(shell grep -l '^[[:space:]]*save_stage' flow/$(1)/*.tcl 2>/dev/null)))
previous_stage = $(shell sed -n 's/^[[:space:]]*load_stage[[:space:]]\{1,\}\([A-Za-z0-9_]*\).*/\1/p' flow/$(1)/$(2).tcl | head -n 1)
STAGES_vrc_part := $(call stages,vrc_part)
STAGES_vrc_top := $(call stages,vrc_top)
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES_$(level)),$(eval PREVIOUS_$(level)_$(stage) := $(call previous_stage,$(level),$(stage)))))
last_stage = $(firstword $(filter-out $(foreach stage,$(STAGES_$(1)),$(PREVIOUS_$(1)_$(stage))),$(STAGES_$(1))))
stage_input = $(if $(PREVIOUS_$(1)_$(2)),build/$(1)/$(PREVIOUS_$(1)_$(2)).odb,build/$(1)/synth.v)
stage_inputs = $(filter-out $(addprefix flow/$(1)/,$(addsuffix .tcl,$(filter-out $(2),$(STAGES_$(1)) views))),$(wildcard flow/common/* flow/$(1)/*)) $(SDC_$(1)) $(wildcard constraints/$(1)_*.sdc) tools/tools.mk

define stage_rule
build/$(1)/$(2).sha256: $(3) $(if $(filter vrc_top,$(1)),$(PART_VIEWS)) FORCE
	$$(call digest,$(3) $(if $(filter vrc_top,$(1)),$(PART_VIEWS)) $$(call stage_inputs,$(1),$(2)),$(2))

build/$(1)/$(2).odb build/$(1)/$(2).def &: build/$(1)/$(2).sha256
	$$(call logged,$(1): $(2),env LEVEL=$(1) OUT=build/$(1) NETLIST=build/$(1)/synth.v SDC_FILES="$$(SDC_$(1))" THREADS=$$(THREADS) $$(PNR) $$(PNR_FLAGS) flow/$(1)/$(2).tcl,build/$(1)/$(2).log)
	@test -s build/$(1)/$(2).odb -a -s build/$(1)/$(2).def || { echo "$(1): $(2) wrote no database or DEF"; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES_$(level)),$(eval $(call stage_rule,$(level),$(stage),$(call stage_input,$(level),$(stage))))))

floorplan: $(LEVELS:%=build/%/floorplan.odb)
place: $(LEVELS:%=build/%/place.odb)

# The flow as far as each level's scripts go
flow: $(foreach level,$(LEVELS),build/$(level)/$(or $(call last_stage,$(level)),floorplan).odb)

# Partition views for the top, from the partition's last stage, one corner a session. They are
# timed with scan_en and test_mode free, so that they keep the scan arcs for the top's shift mode.
VIEW_STAGE := $(call last_stage,vrc_part)
build/vrc_part/views.sha256: build/vrc_part/$(VIEW_STAGE).odb FORCE
	$(call digest,build/vrc_part/$(VIEW_STAGE).odb constraints/vrc_part_views.sdc $(call stage_inputs,vrc_part,views),$(VIEW_STAGE))

$(PART_VIEWS) &: build/vrc_part/views.sha256
	@for corner in SS TT FF; do \
	  echo "vrc_part: $$corner view"; \
	  log=build/vrc_part/views_$$corner.log; \
	  env LEVEL=vrc_part OUT=build/vrc_part CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) VIEW_SDC=1 \
	    SDC_FILES=constraints/vrc_part_views.sdc THREADS=$(THREADS) \
	    $(PNR) $(PNR_FLAGS) flow/vrc_part/views.tcl > $$log 2>&1 || \
	    { tail -n 40 $$log; echo "vrc_part: $$corner view failed, see $$log"; exit 1; }; \
	done
	@test -s build/vrc_part/views/vrc_part.lef || { echo "vrc_part: the views hold no LEF"; exit 1; }

views: $(PART_VIEWS)

# Netlists of the routed levels, for flat timing, simulation and equivalence
build/%/final.v: build/%/final.sha256 build/%/final.odb flow/netlist.tcl
	$(call logged,$*: netlist,env LEVEL=$* OUT=build/$* THREADS=$(THREADS) $(PNR) $(PNR_FLAGS) flow/netlist.tcl,build/$*/netlist.log)

netlists: $(LEVELS:%=build/%/final.v)

# GDS of each routed level: its DEF with the layouts of the cells, the SRAMs kept as their
# LEF pins. The top takes the partition's own GDS.
GDS_BLACK_BOXES := --black-box fakeram_256x64 --black-box fakeram7_256x32
build/vrc_part/final.gds: build/vrc_part/final.def flow/gds.py
	$(call logged,vrc_part: GDS,$(LAYOUT_PYTHON) flow/gds.py $< $@ $(GDS_BLACK_BOXES),build/vrc_part/gds.log)

build/vrc_top/final.gds: build/vrc_top/final.def build/vrc_part/final.gds $(PART_VIEWS) flow/gds.py
	$(call logged,vrc_top: GDS,$(LAYOUT_PYTHON) flow/gds.py $< $@ --lef build/vrc_part/views/vrc_part.lef --cells build/vrc_part/final.gds $(GDS_BLACK_BOXES),build/vrc_top/gds.log)

gds: $(LEVELS:%=build/%/final.gds)

# Pictures of the routed levels for the run records
runs/%_final.png: build/%/final.def flow/picture.tcl $(PART_VIEWS)
	$(call logged,$*: picture,env QT_QPA_PLATFORM=offscreen LEVEL=$* OUT=build/$* STAGE=final IMAGE=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl,build/$*/picture.log)

pictures: $(LEVELS:%=runs/%_final.png)

# Every hand-off file of both levels
final: gds views

# Testbench runs in Verilator, as sign-off runs them
build/bench/bench.sha256: FORCE
	$(call digest,$(RTL_vrc_top) $(BENCH_FILES) $(wildcard models/*.sv),$(BENCH_TOP))

build/bench/$(BENCH_TOP): build/bench/bench.sha256
	$(call logged,bench: build,$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module $(BENCH_TOP) -Mdir build/bench/obj -o ../$(BENCH_TOP) $(RTL_vrc_top) $(wildcard models/*.sv) $(BENCH_FILES),build/bench/build.log)

bench: build/bench/$(BENCH_TOP)
	@failed=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=build/bench/$$(echo $$run | tr -c 'a-zA-Z0-9=_\n' '_').log; \
	  build/bench/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  last=$$(grep -v -E '^- |^FIGURE |^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	    echo "bench $$args: pass"; else echo "bench $$args: FAIL, see $$log"; failed=1; fi; \
	done; exit $$failed

# Reference model
model:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) -m pytest -q model

# Constraints and taps on each placed level. PLACED= uses the placed designs as they stand.
PLACED ?= place
early: $(PLACED)
	@failed=0; for level in $(LEVELS); do \
	  echo "$$level: early sign-off"; \
	  $(SIGNOFF) run signoff/$$level.toml --early build/$$level/place.def -j $(THREADS) \
	    --out build/signoff/$$level.early || failed=1; \
	done; exit $$failed

# Floorplan and scan targets on the placed design
check: $(PLACED)
	$(PYTHON) -m pytest -q tests/test_check_targets.py
	$(PYTHON) scripts/check_targets.py

# Whole sign-off runs, the partition first
# Bump sources of the top's IR analysis, from its grid. The file is committed, and a run
# that changes it shows as a difference in the working tree.
signoff/vrc_top.bumps.toml: build/vrc_top/pdn.def flow/vrc_top/bumps.py
	$(PYTHON) flow/vrc_top/bumps.py build/vrc_top/pdn.def -o $@

# Whole runs renew runs/signoff.csv, which you commit after a change that moves the figures.
# SIGNOFF_JOBS sets the sign-off runs' parallel jobs apart from the flow's pinned THREADS. Each
# release has its own target, which builds its levels, signs them off and runs its project
# checks; every check runs whatever the others give, and the last line counts those that
# failed. Release 1.1 (the ECO 1 top) reads release 1.0's partition run, and releases 1.2 and
# 1.3 build on the grade's synthesis. make signoff runs all four in order and all seven
# configurations, one sign-off run at a time.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= $(THREADS)
PROJECT_CHECKS ?= own-checks gate-sims unit-sims equiv flow-audit
ECO_PROJECT_CHECKS ?= eco-checks eco-gate-sims eco-equiv eco-partition eco-model
GRADE_SIGNOFF_CHECKS ?= release-defs grade-checks grade-gate-sims grade-equiv grade-flow-audit grade-lef grade-footprint grade-bumps grade-targets
SPARE_SIGNOFF_CHECKS ?= $(SPARE_PROJECT_CHECKS)
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(1)
define project_checks
@failed=0; for check in $(1); do \
  echo "== $$check"; \
  if $(MAKE) --no-print-directory $$check; then echo "== $$check: pass"; \
  else echo "== $$check: FAIL"; failed=$$((failed + 1)); fi; \
done; \
echo "$(2) project checks: $$failed failed"; [ $$failed -eq 0 ]
endef

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3
signoff-1.0: $(LEVELS:%=build/%/final.gds) $(PART_VIEWS) signoff/vrc_top.bumps.toml netlists
	$(call signoff_run,vrc_part)
	$(call signoff_run,vrc_top)
	$(call project_checks,$(PROJECT_CHECKS),release 1.0)

signoff-1.1: eco-sources build/vrc_top_eco1/final.gds build/vrc_top_eco1/final.v
	$(call signoff_run,vrc_top_eco1)
	@failed=0; for check in $(ECO_PROJECT_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then echo "== $$check: pass"; \
	  else echo "== $$check: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "== eco-legacy-bench, not counted: the release bench on the ECO, whose apb run fails at 0x034 on purpose"; \
	if $(MAKE) --no-print-directory eco-legacy-bench; then echo "== eco-legacy-bench: pass"; \
	else echo "== eco-legacy-bench: FAIL, $$(cat $(LEGACY_BENCH)/summary.txt 2>/dev/null || echo 'no summary')"; fi; \
	echo "release 1.1 project checks: $$failed failed"; [ $$failed -eq 0 ]

signoff-1.2: grade-layout
	$(call signoff_run,vrc_part_1100)
	$(call signoff_run,vrc_top_1100)
	$(call project_checks,$(GRADE_SIGNOFF_CHECKS),release 1.2)

signoff-1.3: spare-layout
	$(call signoff_run,vrc_part_1100_spare)
	$(call signoff_run,vrc_top_1100_spare)
	$(call project_checks,$(SPARE_SIGNOFF_CHECKS),release 1.3)

# Every release in order; a release whose sign-off or checks fail does not stop the next
signoff:
	@failed=0; for release in 1.0 1.1 1.2 1.3; do \
	  echo "== release $$release"; \
	  if $(MAKE) --no-print-directory signoff-$$release; then echo "== release $$release: pass"; \
	  else echo "== release $$release: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "releases: $$failed failed"; [ $$failed -eq 0 ]

# The project's own checks of the routed levels
include scripts/checks.mk
include scripts/flow_audit.mk
include scripts/gatesim.mk
include scripts/unit.mk
include scripts/handoff.mk
include eco/eco.mk
include scripts/eco_checks.mk
include scripts/prerequisites.mk
include grade/grade.mk
include grade/checks.mk
include spare/spare.mk
include spare/checks.mk

# Continuous integration: every step runs, and the last line counts them. Coverage is
# measured on the top's bench, which also runs every partition.
CI_CHECKS ?= lock,design,bench
CI_CHECKS_TOP ?= lock,design,bench,coverage
CI_CHECKS_ECO ?= lock,design,bench
CI_CHECKS_GRADE ?= lock,design,bench
ci:
	@passed=0; failed=0; \
	step() { label=$$1; shift; echo "== $$label"; \
	  if "$$@"; then passed=$$((passed + 1)); echo "== $$label: pass"; \
	  else failed=$$((failed + 1)); echo "== $$label: FAIL"; fi; }; \
	step "partition design and bench" $(SIGNOFF) run signoff/vrc_part.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci_vrc_part; \
	step "top design, bench and coverage" $(SIGNOFF) run signoff/vrc_top.toml --only $(CI_CHECKS_TOP) -j $(THREADS) --out build/signoff/ci_vrc_top; \
	step "ECO 1 top sources, design and bench" sh -c '$(MAKE) --no-print-directory eco-sources && \
	  $(SIGNOFF) run signoff/vrc_top_eco1.toml --only $(CI_CHECKS_ECO) -j $(THREADS) --out build/signoff/ci_vrc_top_eco1'; \
	step "reference model" $(MAKE) --no-print-directory model; \
	step "ECO 1 reference model and cases" $(MAKE) --no-print-directory eco-model; \
	step "1.10 GHz grade sources, lock, design and bench of both levels" sh -c '$(MAKE) --no-print-directory grade-sources && \
	  $(SIGNOFF) run signoff/vrc_part_1100.toml --only $(CI_CHECKS_GRADE) -j $(THREADS) --out build/signoff/ci_vrc_part_1100 && \
	  $(SIGNOFF) run signoff/vrc_top_1100.toml --only $(CI_CHECKS_GRADE) -j $(THREADS) --out build/signoff/ci_vrc_top_1100'; \
	step "release 1.3 lock, design and bench of both levels" sh -c '$(MAKE) --no-print-directory grade-sources && \
	  $(SIGNOFF) run signoff/vrc_part_1100_spare.toml --only $(CI_CHECKS_GRADE) -j $(THREADS) --out build/signoff/ci_vrc_part_1100_spare && \
	  $(SIGNOFF) run signoff/vrc_top_1100_spare.toml --only $(CI_CHECKS_GRADE) -j $(THREADS) --out build/signoff/ci_vrc_top_1100_spare'; \
	step "flow" $(MAKE) --no-print-directory flow netlists; \
	step "flow audit" $(MAKE) --no-print-directory flow-audit; \
	step "equivalence" $(MAKE) --no-print-directory equiv; \
	step "flat timing, clock tree and layout figures" $(MAKE) --no-print-directory own-checks; \
	step "gate-level simulations" $(MAKE) --no-print-directory gate-sims; \
	step "crossbar and TAP unit benches" $(MAKE) --no-print-directory unit-sims; \
	step "script tests" $(PYTHON) -m pytest -q tests; \
	step "early sign-off" $(MAKE) --no-print-directory early PLACED=; \
	step "floorplan and scan targets" $(MAKE) --no-print-directory check PLACED=; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

clean:
	rm -rf $(LEVELS:%=build/%) build/bench

FORCE:
