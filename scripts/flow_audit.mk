# Flow audit of the routed levels

AUDIT_LEVELS ?= $(LEVELS)
AUDIT_PENDING ?= signoff/pending

.PHONY: flow-audit

# Audit each level's final database as it stands, then judge the reports. A level whose
# audit stops leaves an incomplete report, which the judgement fails.
flow-audit:
	@mkdir -p build/audit
	@status=0; \
	$(foreach level,$(AUDIT_LEVELS), \
	  echo "$(level): flow audit"; \
	  rm -f build/audit/$(level).txt; \
	  env LEVEL=$(level) OUT=build/$(level) SDC_FILES="$(SDC_$(level))" THREADS=$(THREADS) \
	    AUDIT_REPORT=build/audit/$(level).txt \
	    $(PNR) $(PNR_FLAGS) scripts/flow_audit.tcl > build/audit/$(level).log 2>&1 || \
	    { tail -n 20 build/audit/$(level).log; echo "$(level): flow audit stopped, see build/audit/$(level).log"; status=1; }; \
	) \
	$(PYTHON) scripts/flow_audit.py --pending $(AUDIT_PENDING) --modes "$(MODES)" \
	  $(AUDIT_LEVELS:%=build/audit/%.txt) || status=1; \
	exit $$status
