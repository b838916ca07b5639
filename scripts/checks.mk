# LAYOUT CHECKS

# Each check reads the routed DEF, or the layout that CHECK_DEF names, and
# prints one summary line. Its full log stays in build/checks.
CHECK_LOGS = build/checks

check-utilization check-spares check-decap: $(FLOW)/fill.odb
	@mkdir -p $(CHECK_LOGS)
	@$(PNR_RUN) scripts/$(subst -,_,$@).tcl > $(CHECK_LOGS)/$@.log 2>&1; status=$$?; \
	  grep -E ': (PASS|FAIL)$$' $(CHECK_LOGS)/$@.log || tail -20 $(CHECK_LOGS)/$@.log; exit $$status

checks: check-utilization check-spares check-decap

.PHONY: check-utilization check-spares check-decap checks
