# Yellowtail-SDE build and checks, from the project's root
JOBS ?= 4
SIGNOFF ?= signoff
OUT := build/ci

.PHONY: test model-test cases bench-slice bench-engine place-slice views-slice synth-engine \
        early-slice early-engine floorplan xcheck checks-bad eco-fallback clean

# the test command that CI runs
test: model-test bench-engine bench-slice place-slice synth-engine early-slice early-engine floorplan xcheck checks-bad eco-fallback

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

# CI synthesizes the engine on the placed slice's plain views.
synth-engine: views-slice
	$(MAKE) -f flow/Makefile yt_engine-synth ENGINE_SLICE_VIEWS=$(CURDIR)/build/yt_slice/views

# constraints and taps before routing
early-slice: place-slice
	$(SIGNOFF) run signoff/yt_slice.toml --early build/yt_slice/placed.odb -j $(JOBS) --out $(OUT)/yt_slice_early

# The early run reads the placed slice's plain views: the views on the
# pin's slew take six runs a corner, and the early checks judge the top's
# constraints and taps, not timing at the slice pins.
early-engine: synth-engine
	$(SIGNOFF) run signoff/yt_engine.toml --early build/yt_engine/results/asap7/yt_engine/base/1_2_yosys.v -D slice_views=build/yt_slice/views -j $(JOBS) --out $(OUT)/yt_engine_early

# the project's own checks
floorplan: place-slice
	$(MAKE) -C checks floorplan LEVEL=yt_slice

xcheck:
	$(MAKE) -C checks xcheck

# the engine ECO round's second run without buffer moves, on stand-ins
eco-fallback:
	bash tests/flow/eco_fallback.sh

checks-bad: place-slice
	$(MAKE) -C checks bad-floorplan LEVEL=yt_slice
	$(MAKE) -C checks bad-xcheck

clean:
	rm -rf build/*

# Full build from a clean checkout to GDS, sign-off of both levels and the
# project's own checks. It takes hours and runs outside CI. A failing
# sign-off or check is recorded and the rest still run, so the run ends with
# every miss known. A layout step that fails stops the run, since the steps
# after it have no layout to judge.
FAILED := build/signoff/failed
.PHONY: signoff layout-slice layout-engine signoff-slice signoff-engine checks-final handoff

signoff: signoff-slice signoff-engine signoff-eco checks-final checks-eco handoff
	@if [ -s $(FAILED) ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(FAILED))"; exit 1; fi
	@echo "make signoff: every step passed"

layout-slice:
	mkdir -p build/signoff
	rm -f $(FAILED)
	$(MAKE) -f flow/Makefile yt_slice-final
	$(MAKE) -f flow/Makefile yt_slice-views VIEW_SOURCE=6_final
	$(MAKE) -f flow/Makefile yt_slice-slew-views VIEW_SOURCE=6_final

# The engine is built and signed off on the slice's views on the pin's slew.
layout-engine: layout-slice
	$(MAKE) -f flow/Makefile yt_engine-final

signoff-slice: layout-slice
	$(SIGNOFF) run signoff/yt_slice.toml -j $(JOBS) || echo signoff:yt_slice >> $(FAILED)

signoff-engine: layout-engine signoff-slice
	$(SIGNOFF) run signoff/yt_engine.toml -j $(JOBS) || echo signoff:yt_engine >> $(FAILED)

# Each flat timing session holds both levels with their parasitics (about
# 9 GB) and may run beside the late change's sign-off, so one runs at a
# time whatever JOBS the sign-off runs take.
checks-final: signoff-slice signoff-engine
	$(MAKE) -C checks floorplan LEVEL=yt_slice ODB=$(CURDIR)/build/yt_slice/results/asap7/yt_slice/base/6_final.odb || echo floorplan:yt_slice >> $(FAILED)
	$(MAKE) -C checks floorplan LEVEL=yt_engine ODB=$(CURDIR)/build/yt_engine/results/asap7/yt_engine/base/6_final.odb || echo floorplan:yt_engine >> $(FAILED)
	$(MAKE) -C checks scan-shift LEVEL=yt_slice || echo scan-shift:yt_slice >> $(FAILED)
	$(MAKE) -C checks scan-shift LEVEL=yt_engine || echo scan-shift:yt_engine >> $(FAILED)
	$(MAKE) -C checks scan-isolate LEVEL=yt_engine || echo scan-isolate:yt_engine >> $(FAILED)
	$(MAKE) -C checks xcheck || echo xcheck >> $(FAILED)
	$(MAKE) -C checks flat-timing JOBS=1 || echo flat-timing >> $(FAILED)
	$(MAKE) -C checks insertion || echo insertion >> $(FAILED)
	$(MAKE) -C checks ir-spread || echo ir-spread >> $(FAILED)
	$(MAKE) -C checks targets || echo targets >> $(FAILED)

# Hand-off views of the slice, the base top and the ECO top: GDS, LEF,
# Liberty for each corner, netlist, SPEF, the flow's SDC and the constraints
# of each mode with the clock references resolved. The views are written one
# corner a session.
HANDOFF := build/handoff
HANDOFF_LEVELS := yt_slice:yt_slice:base:build/yt_slice/slew_views \
    yt_engine:yt_engine:base:build/yt_engine/views \
    yt_engine_eco:yt_engine:eco:build/yt_engine/views_eco
handoff: layout-engine layout-eco
	$(MAKE) -f flow/Makefile yt_engine-views VIEW_SOURCE=6_final
	$(MAKE) -f flow/Makefile yt_engine-views VIEW_SOURCE=6_final FLOW_VARIANT=eco \
	    VIEW_DIR_yt_engine=$(CURDIR)/build/yt_engine/views_eco
	for entry in $(HANDOFF_LEVELS); do \
	    set -- $$(echo $$entry | tr : ' '); \
	    name=$$1; level=$$2; variant=$$3; views=$$4; \
	    results=build/$$level/results/asap7/$$level/$$variant; \
	    mkdir -p $(HANDOFF)/$$name; \
	    cp $$results/6_final.gds $(HANDOFF)/$$name/$$name.gds; \
	    cp $$results/6_final.v $(HANDOFF)/$$name/$$name.v; \
	    cp $$results/6_final.spef $(HANDOFF)/$$name/$$name.spef; \
	    cp $$results/6_final.sdc $(HANDOFF)/$$name/$$name.flow.sdc; \
	    cp $$views/$$level.lef $(HANDOFF)/$$name/$$name.lef; \
	    for corner in slow fast typ; do \
	        cp $$views/$${level}_$$corner.lib $(HANDOFF)/$$name/$${name}_$$corner.lib; \
	    done; \
	    for mode in func shift; do \
	        $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$$level/config.mk \
	            WORK_HOME=$(CURDIR)/build/$$level FLOW_VARIANT=$$variant NUM_CORES=1 run \
	            RUN_SCRIPT=$(CURDIR)/eco/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode HANDOFF_MODE=$$mode \
	            HANDOFF_SDC=$(CURDIR)/flow/$$level/$$level.sdc HANDOFF_OUT=$(CURDIR)/$(HANDOFF)/$$name/$$name.$$mode.sdc \
	            || exit 1; \
	    done; \
	done

include eco/eco.mk
