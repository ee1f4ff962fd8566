# pwrec top-level targets

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PERIOD_FULL ?= 1000
PERIOD_REDUCED ?= 500
CORES ?= 7
CI_CORES ?= $(shell nproc)
REDUCED_FLOW = build/imgpipe_reduced/rvt/results/asap7/imgpipe_reduced/base
REDUCED_PASS = build/pwrec/imgpipe_reduced
REDUCED_CONFIG = blocks/imgpipe/pwrec/reduced.toml
FAULT_JOBS ?= 3
# The reduced block's stock flow, which each target that reads its routed
# database runs first; it is skipped when its inputs are unchanged, so in CI,
# where the flow has already run, it only checks them.
REDUCED_FLOW_RUN = $(PYTHON) tools/flow.py imgpipe_reduced rvt --period $(PERIOD_REDUCED) --cores $(CORES)

.PHONY: test unit unit-early unit-routed ci imgpipe imgpipe2 entcoder imgpipe-reduced reduced-pass reduced-correlation faults review-cases full full-gds

test: unit

unit:
	$(REDUCED_FLOW_RUN)
	$(PYTHON) -m pytest -q -p no:cacheprovider tests blocks/imgpipe/model blocks/entcoder/model blocks/entcoder/tb

# CI: the unit and model tests and the planted faults that need no layout
# beside the reduced block's stock flow, then the tests on its routed
# database, the faults that read it, the timer correlation and one pass side
# by side. The faults wait for build/layout.ready, which is written once the
# flow has passed. The correlation writes into a folder of its own and
# shares only the library cache, whose files are replaced whole.
ci:
	mkdir -p build
	rm -f build/layout.ready
	$(MAKE) --no-print-directory unit-early > build/unit.log 2>&1 & unit=$$!; \
	$(PYTHON) tests/faults/faults.py run --jobs 1 --layout-ready build/layout.ready > build/faults.log 2>&1 & faults=$$!; \
	$(PYTHON) tools/flow.py imgpipe_reduced rvt --period $(PERIOD_REDUCED) --cores $(CI_CORES); flow=$$?; \
	wait $$unit; unit=$$?; tail -3 build/unit.log; \
	test $$unit -eq 0 || { cat build/unit.log; kill $$faults; echo "ci: unit tests failed"; exit 1; }; \
	test $$flow -eq 0 || { kill $$faults; exit 1; }; \
	touch build/layout.ready; \
	PWREC_TEST_THREADS=4 $(MAKE) --no-print-directory unit-routed > build/unit_routed.log 2>&1 & routed=$$!; \
	$(MAKE) --no-print-directory reduced-correlation > build/correlation.log 2>&1 & correlation=$$!; \
	$(MAKE) --no-print-directory reduced-pass; pass=$$?; \
	wait $$correlation; correlation=$$?; cat build/correlation.log; \
	wait $$routed; routed=$$?; cat build/unit_routed.log; \
	wait $$faults; faults=$$?; cat build/faults.log; \
	test $$routed -eq 0 || { echo "ci: a test on the routed reduced block failed"; exit 1; }; \
	test $$correlation -eq 0 || { echo "ci: the timer correlation failed to run"; exit 1; }; \
	test $$pass -eq 0 || { echo "ci: the reduced pass failed"; exit 1; }; \
	test $$faults -eq 0 || { echo "ci: a planted fault was missed"; exit 1; }

# tests that judge or replay the reduced block's routed database, each file
# in its own process beside the others
UNIT_ROUTED = tests/test_judge_signoff.py tests/test_dont_touch_nets.py tests/test_check_changes.py \
  tests/test_failing_endpoints.py

unit-early:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests blocks/imgpipe/model blocks/entcoder/model blocks/entcoder/tb \
	  $(UNIT_ROUTED:%=--ignore=%)

unit-routed:
	mkdir -p build/unit_routed
	pids=; for test in $(UNIT_ROUTED); do \
	  $(PYTHON) -m pytest -q -p no:cacheprovider $$test > build/unit_routed/$$(basename $$test .py).log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for test in $(UNIT_ROUTED); do echo "unit-routed: $$test"; cat build/unit_routed/$$(basename $$test .py).log; done; \
	exit $$status

# The empty change list's route runs beside the pass, which waits for it
# only to compare its first round with the start. The pass checks its
# inputs first and exits 1 when a bar is missed; the gate then decides, and
# only the leakage cut may be a listed miss. Sign-off's equiv and frozen
# checks run beside the gate.
reduced-pass:
	$(REDUCED_FLOW_RUN)
	$(PYTHON) tools/null_route.py $(REDUCED_CONFIG) --threads 4 & null=$$!; \
	$(PYTHON) -m pwrec run $(REDUCED_CONFIG) & pass=$$!; \
	wait $$null || { echo "reduced-pass: the empty change list's route failed"; kill $$pass; exit 1; }; \
	wait $$pass; status=$$?; test $$status -le 1
	signoff run signoff/imgpipe_reduced.toml -D ODB=$(REDUCED_PASS)/result.odb --only equiv,frozen \
	  --out build/signoff/imgpipe_reduced_pass > build/signoff_pass.log 2>&1 & signoff=$$!; \
	$(PYTHON) tools/pass_summary.py $(REDUCED_PASS) --gate --allow-miss "standard-cell leakage" \
	  --start-def $(REDUCED_FLOW)/6_final.def; gate=$$?; \
	wait $$signoff; signoff=$$?; cat build/signoff_pass.log; \
	test $$gate -eq 0 && test $$signoff -eq 0

# The engine's slack against OpenSTA's on a probe list; a check off by more
# than the tolerance (exit 1) is reported and listed, a crash fails CI.
reduced-correlation:
	$(REDUCED_FLOW_RUN)
	$(PYTHON) -m pwrec correlate $(REDUCED_CONFIG) --out build/pwrec/imgpipe_reduced_correlate; status=$$?; \
	test $$status -le 1 || exit $$status

faults:
	$(REDUCED_FLOW_RUN)
	$(PYTHON) tests/faults/faults.py run --jobs $(FAULT_JOBS)

# forced back-out and unclosable-path passes on the reduced block, outside CI
review-cases:
	$(REDUCED_FLOW_RUN)
	$(PYTHON) -m pytest -q -s -p no:cacheprovider -m review_cases tests/test_review_cases.py

# stock flow, both baseline configurations of the full block
imgpipe:
	$(PYTHON) tools/flow.py imgpipe lvt --period $(PERIOD_FULL) --cores $(CORES) & lvt=$$!; \
	$(PYTHON) tools/flow.py imgpipe rvt --period $(PERIOD_FULL) --cores $(CORES) & rvt=$$!; \
	wait $$lvt; lvt=$$?; wait $$rvt; rvt=$$?; \
	test $$lvt -eq 0 || echo "imgpipe: the lvt flow failed"; \
	test $$rvt -eq 0 || echo "imgpipe: the rvt flow failed"; \
	test $$lvt -eq 0 && test $$rvt -eq 0

# stock flow, both baseline configurations of drop 2
PERIOD_DROP2 ?= 1000
imgpipe2:
	$(PYTHON) tools/flow.py imgpipe2 lvt --period $(PERIOD_DROP2) --cores $(CORES) & lvt=$$!; \
	$(PYTHON) tools/flow.py imgpipe2 rvt --period $(PERIOD_DROP2) --cores $(CORES) & rvt=$$!; \
	wait $$lvt; lvt=$$?; wait $$rvt; rvt=$$?; \
	test $$lvt -eq 0 || echo "imgpipe2: the lvt flow failed"; \
	test $$rvt -eq 0 || echo "imgpipe2: the rvt flow failed"; \
	test $$lvt -eq 0 && test $$rvt -eq 0

# stock flow, both baseline configurations of the entropy coder
PERIOD_ENTCODER ?= 690
entcoder:
	$(PYTHON) tools/flow.py entcoder lvt --period $(PERIOD_ENTCODER) --cores $(CORES) & lvt=$$!; \
	$(PYTHON) tools/flow.py entcoder rvt --period $(PERIOD_ENTCODER) --cores $(CORES) & rvt=$$!; \
	wait $$lvt; lvt=$$?; wait $$rvt; rvt=$$?; \
	test $$lvt -eq 0 || echo "entcoder: the lvt flow failed"; \
	test $$rvt -eq 0 || echo "entcoder: the rvt flow failed"; \
	test $$lvt -eq 0 && test $$rvt -eq 0

imgpipe-reduced:
	$(REDUCED_FLOW_RUN)

# The full-size block's stock RVT flow, which is skipped when its inputs are
# unchanged, then one pass on it, with the empty change list's route beside
# the pass. The pass exits 1 when a bar is missed, and so does this target.
FULL_CONFIG = blocks/imgpipe/pwrec/full.toml
full:
	$(PYTHON) tools/flow.py imgpipe rvt --period $(PERIOD_FULL) --cores $(CORES)
	$(PYTHON) tools/null_route.py $(FULL_CONFIG) --threads 4 & null=$$!; \
	$(PYTHON) -m pwrec run $(FULL_CONFIG) & pass=$$!; \
	wait $$null || { echo "full: the empty change list's route failed"; kill $$pass; exit 1; }; \
	wait $$pass

# GDS of a delivered full-size result, for the DRC deck (DESIGN=imgpipe2 or
# entcoder for the other blocks)
PLATFORM_ASAP7 = $(FLOW_HOME)/platforms/asap7
DESIGN ?= imgpipe
BASE_OBJECTS = build/$(DESIGN)/rvt/objects/asap7/$(DESIGN)/base
PASS ?= build/pwrec/$(DESIGN)
full-gds:
	mkdir -p $(PASS)/gds
	cp $(PASS)/result.def $(PASS)/gds/result.def
	/opt/eda/bin/python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_ASAP7)/KLayout/asap7.lyt \
	  --output $(PASS)/gds/klayout.lyt --reference-dir $(abspath $(PASS)/gds) --map-files \
	  --lef-files $(abspath $(BASE_OBJECTS))/klayout_tech.lef $(PLATFORM_ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_ASAP7)/lef/fakeram7_256x32.lef $(PLATFORM_ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
	cd $(PASS)/gds && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$$PWD/result.def -rd seal_file= -rd layer_map= -rd out_file=$$PWD/result.gds \
	  -rd tech_file=$$PWD/klayout.lyt -rd in_files="$(PLATFORM_ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds \
	  $(PLATFORM_ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -r $(FLOW_HOME)/util/def2stream.py
