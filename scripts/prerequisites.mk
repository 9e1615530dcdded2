# Prerequisites of the long targets
# The Makefile includes this file after the others and gives PYTHON, LAYOUT_PYTHON, VERILATOR,
# SIGNOFF, OPENROAD, the tool commands of tools/tools.mk, STA and ECO_RELEASE_COMMIT. FLOW_HOME
# and PLATFORM_DIR come from the environment.

# Goals that are checked while the makefiles are read. Add to the list before this file is
# included, because the check runs where it stands.
PREREQUISITE_GOALS += signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 handoff handoff-eco1 handoff-grade \
  handoff-spare grade grade-layout grade-project-checks spare spare-layout spare-project-checks

PREREQUISITES_CHECK = env MAKE_COMMAND='$(firstword $(MAKE))' PYTHON='$(PYTHON)' LAYOUT_PYTHON='$(LAYOUT_PYTHON)' \
  SYNTH='$(firstword $(SYNTH))' PNR='$(firstword $(PNR))' SIM='$(firstword $(SIM))' EQ='$(firstword $(EQ))' \
  VERILATOR='$(VERILATOR)' SIGNOFF='$(SIGNOFF)' OPENROAD='$(OPENROAD)' STA='$(STA)' \
  RELEASE_COMMIT='$(ECO_RELEASE_COMMIT)' FLOW_HOME='$(FLOW_HOME)' PLATFORM_DIR='$(PLATFORM_DIR)' bash scripts/prerequisites.sh

.PHONY: prerequisites

# List every prerequisite, and fail if one is missing
prerequisites:
	@$(PREREQUISITES_CHECK)

# Stop a checked goal before any rule runs, so that nothing is built, even under -j.
# SKIP_PREREQUISITES=1 leaves the check out, for debugging only: a long run without it can
# fail hours later on what was missing at the start.
ifneq ($(SKIP_PREREQUISITES),1)
ifneq ($(filter $(PREREQUISITE_GOALS),$(MAKECMDGOALS)),)
PREREQUISITES_MISSING := $(shell $(PREREQUISITES_CHECK) --brief)
ifneq ($(.SHELLSTATUS),0)
$(error missing prerequisites of make $(filter $(PREREQUISITE_GOALS),$(MAKECMDGOALS)): $(or $(PREREQUISITES_MISSING),the check did not run). Nothing was built; make prerequisites shows every item)
endif
endif
endif
