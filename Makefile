# pwrec top-level targets

PYTHON ?= python3
PERIOD_FULL ?= 1000
PERIOD_REDUCED ?= 500
CORES ?= 7

.PHONY: test unit ci imgpipe imgpipe-reduced reduced-pass faults full

test: unit

unit:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests blocks/imgpipe/model

# CI: unit tests, the reduced block through the stock flow and one pass, planted faults
ci: unit
	$(PYTHON) tools/flow.py imgpipe_reduced rvt --period $(PERIOD_REDUCED) --cores 14
	$(MAKE) reduced-pass
	$(MAKE) faults

# A missed bar (exit 1) is reported and listed; a crash or bad input fails CI.
reduced-pass:
	$(PYTHON) -m pwrec check blocks/imgpipe/pwrec/reduced.toml
	$(PYTHON) -m pwrec run blocks/imgpipe/pwrec/reduced.toml; status=$$?; \
	test $$status -le 1 || exit $$status; \
	test -f build/pwrec/imgpipe_reduced/pass.json || { echo "reduced pass: no pass.json"; exit 1; }; \
	$(PYTHON) tools/pass_summary.py build/pwrec/imgpipe_reduced

faults:
	$(PYTHON) tests/faults/faults.py run

# stock flow, both baseline configurations of the full block
imgpipe:
	$(PYTHON) tools/flow.py imgpipe lvt --period $(PERIOD_FULL) --cores $(CORES) & \
	$(PYTHON) tools/flow.py imgpipe rvt --period $(PERIOD_FULL) --cores $(CORES) & \
	wait

imgpipe-reduced:
	$(PYTHON) tools/flow.py imgpipe_reduced rvt --period $(PERIOD_REDUCED) --cores $(CORES)

# one pass on the frozen full-size baseline
full:
	IMGPIPE_BASE=$(BASE) $(PYTHON) -m pwrec run blocks/imgpipe/pwrec/full.toml
