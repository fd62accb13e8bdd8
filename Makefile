# Yellowtail-SDE build and checks, from the project's root
JOBS ?= 4
SIGNOFF ?= signoff
OUT := build/ci

.PHONY: test model-test cases bench-slice bench-engine place-slice views-slice synth-engine \
        early-slice early-engine floorplan xcheck checks-bad clean

# the test command that CI runs
test: model-test bench-engine bench-slice place-slice synth-engine early-slice early-engine floorplan xcheck checks-bad

# reference model
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# testbench, coverage and mutants
bench-engine:
	$(SIGNOFF) run signoff/yt_engine.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(OUT)/yt_engine

bench-slice:
	$(SIGNOFF) run signoff/yt_slice.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(OUT)/yt_slice

# flow through global placement
place-slice:
	$(MAKE) -f flow/Makefile yt_slice-place

views-slice: place-slice
	$(MAKE) -f flow/Makefile yt_slice-views

synth-engine: views-slice
	$(MAKE) -f flow/Makefile yt_engine-synth

# constraints and taps before routing
early-slice: place-slice
	$(SIGNOFF) run signoff/yt_slice.toml --early build/yt_slice/placed.odb -j $(JOBS) --out $(OUT)/yt_slice_early

early-engine: synth-engine
	$(SIGNOFF) run signoff/yt_engine.toml --early build/yt_engine/results/asap7/yt_engine/base/1_2_yosys.v -j $(JOBS) --out $(OUT)/yt_engine_early

# the project's own checks
floorplan: place-slice
	$(MAKE) -C checks floorplan LEVEL=yt_slice

xcheck:
	$(MAKE) -C checks xcheck

checks-bad: place-slice
	$(MAKE) -C checks bad-floorplan LEVEL=yt_slice
	$(MAKE) -C checks bad-xcheck

clean:
	rm -rf build/*

# Full build from a clean checkout to GDS, sign-off of both levels and the
# project's own checks. It takes hours and runs outside CI. A failing step
# is recorded and the rest still run, so the run ends with every miss known.
FAILED := build/signoff/failed
.PHONY: signoff layout-slice layout-engine signoff-slice signoff-engine checks-final handoff

signoff: signoff-slice signoff-engine checks-final handoff
	@if [ -s $(FAILED) ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(FAILED))"; exit 1; fi
	@echo "make signoff: every step passed"

layout-slice:
	mkdir -p build/signoff
	rm -f $(FAILED)
	$(MAKE) -f flow/Makefile yt_slice-final
	$(MAKE) -f flow/Makefile yt_slice-views VIEW_SOURCE=6_final

layout-engine: layout-slice
	$(MAKE) -f flow/Makefile yt_engine-final

signoff-slice: layout-slice
	$(SIGNOFF) run signoff/yt_slice.toml -j $(JOBS) || echo signoff:yt_slice >> $(FAILED)

signoff-engine: layout-engine signoff-slice
	$(SIGNOFF) run signoff/yt_engine.toml -j $(JOBS) || echo signoff:yt_engine >> $(FAILED)

checks-final: signoff-slice signoff-engine
	$(MAKE) -C checks floorplan LEVEL=yt_slice ODB=$(CURDIR)/build/yt_slice/results/asap7/yt_slice/base/6_final.odb || echo floorplan:yt_slice >> $(FAILED)
	$(MAKE) -C checks floorplan LEVEL=yt_engine ODB=$(CURDIR)/build/yt_engine/results/asap7/yt_engine/base/6_final.odb || echo floorplan:yt_engine >> $(FAILED)
	$(MAKE) -C checks scan-shift LEVEL=yt_slice || echo scan-shift:yt_slice >> $(FAILED)
	$(MAKE) -C checks scan-shift LEVEL=yt_engine || echo scan-shift:yt_engine >> $(FAILED)
	$(MAKE) -C checks xcheck || echo xcheck >> $(FAILED)
	$(MAKE) -C checks flat-timing || echo flat-timing >> $(FAILED)
	$(MAKE) -C checks targets || echo targets >> $(FAILED)

# hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist,
# SPEF and the constraints
HANDOFF := build/handoff
handoff: layout-engine
	$(MAKE) -f flow/Makefile yt_engine-views VIEW_SOURCE=6_final
	for level in yt_slice yt_engine; do \
	    results=build/$$level/results/asap7/$$level/base; \
	    mkdir -p $(HANDOFF)/$$level; \
	    cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	    cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v; \
	    cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	    cp $$results/6_final.sdc $(HANDOFF)/$$level/$$level.flow.sdc; \
	    cp flow/$$level/$$level.sdc $(HANDOFF)/$$level/$$level.sdc; \
	    cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/; \
	done
