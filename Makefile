# pwrec top-level targets

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PERIOD_FULL ?= 1000
PERIOD_REDUCED ?= 500
CORES ?= 7

.PHONY: test unit ci imgpipe imgpipe-reduced reduced-pass reduced-correlation faults full full-gds

test: unit

unit:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests blocks/imgpipe/model

# CI: unit tests, the reduced block through the stock flow and one pass, planted faults
ci: unit
	$(PYTHON) tools/flow.py imgpipe_reduced rvt --period $(PERIOD_REDUCED) --cores 14
	$(MAKE) reduced-pass
	$(MAKE) reduced-correlation
	$(MAKE) faults

# A missed bar (exit 1) is reported and listed; a crash or bad input fails CI.
reduced-pass:
	$(PYTHON) -m pwrec check blocks/imgpipe/pwrec/reduced.toml
	$(PYTHON) -m pwrec run blocks/imgpipe/pwrec/reduced.toml; status=$$?; \
	test $$status -le 1 || exit $$status; \
	test -f build/pwrec/imgpipe_reduced/pass.json || { echo "reduced pass: no pass.json"; exit 1; }; \
	$(PYTHON) tools/pass_summary.py build/pwrec/imgpipe_reduced

# The engine's slack against OpenSTA's on a probe list; a check off by more
# than the tolerance (exit 1) is reported and listed, a crash fails CI.
reduced-correlation:
	$(PYTHON) -m pwrec correlate blocks/imgpipe/pwrec/reduced.toml; status=$$?; \
	test $$status -le 1 || exit $$status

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
	$(PYTHON) -m pwrec run blocks/imgpipe/pwrec/full.toml

# GDS of the delivered full-size result, for the DRC deck
PLATFORM_ASAP7 = $(FLOW_HOME)/platforms/asap7
BASE_OBJECTS = build/imgpipe/rvt/objects/asap7/imgpipe/base
full-gds:
	mkdir -p build/pwrec/imgpipe/gds
	cp build/pwrec/imgpipe/result.def build/pwrec/imgpipe/gds/result.def
	/opt/eda/bin/python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_ASAP7)/KLayout/asap7.lyt \
	  --output build/pwrec/imgpipe/gds/klayout.lyt --reference-dir $(abspath build/pwrec/imgpipe/gds) --map-files \
	  --lef-files $(abspath $(BASE_OBJECTS))/klayout_tech.lef $(PLATFORM_ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_ASAP7)/lef/fakeram7_256x32.lef $(PLATFORM_ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
	cd build/pwrec/imgpipe/gds && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=imgpipe \
	  -rd in_def=$$PWD/result.def -rd seal_file= -rd layer_map= -rd out_file=$$PWD/result.gds \
	  -rd tech_file=$$PWD/klayout.lyt -rd in_files="$(PLATFORM_ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds \
	  $(PLATFORM_ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -r $(FLOW_HOME)/util/def2stream.py
