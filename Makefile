# pwrec top-level targets

PYTHON ?= python3
PERIOD_FULL ?= 1000
PERIOD_REDUCED ?= 500
CORES ?= 7

.PHONY: test unit ci imgpipe imgpipe-reduced baseline full

test: unit

unit:
	$(PYTHON) -m pytest -q tests

# stock flow, both baseline configurations of the full block
imgpipe:
	$(PYTHON) tools/flow.py imgpipe lvt --period $(PERIOD_FULL) --cores $(CORES) & \
	$(PYTHON) tools/flow.py imgpipe rvt --period $(PERIOD_FULL) --cores $(CORES) & \
	wait

imgpipe-reduced:
	$(PYTHON) tools/flow.py imgpipe_reduced rvt --period $(PERIOD_REDUCED) --cores $(CORES)
