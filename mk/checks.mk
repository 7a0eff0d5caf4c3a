# ============================================================================
# checks.mk
# Project sign-off checks beside the signoff command
# ============================================================================
# Each check finds its databases under $(FLOW_BUILD) and writes under
# build/checks. Known misses stand in signoff/pending.
export PYTHONDONTWRITEBYTECODE := 1

CHECKS := check-resets check-scan check-fourstate check-slvt check-clocks check-utilization

.PHONY: checks $(CHECKS)

checks: $(CHECKS)

check-resets:
	$(PYTHON) scripts/check_reset_domains.py

check-scan:
	$(PYTHON) scripts/check_scan.py

check-fourstate:
	$(PYTHON) scripts/check_fourstate.py

check-slvt:
	$(PYTHON) scripts/check_slvt.py

check-clocks:
	$(PYTHON) scripts/check_clocks.py

check-utilization:
	$(PYTHON) scripts/check_utilization.py
