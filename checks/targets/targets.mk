PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TARGETS_WORK ?= $(PROJECT_ROOT)/build/timing/targets
SLICE_ODB ?= $(PROJECT_ROOT)/build/yt_slice/results/asap7/yt_slice/base/6_final.odb
ENGINE_ODB ?= $(PROJECT_ROOT)/build/yt_engine/results/asap7/yt_engine/base/6_final.odb
SLICE_REPORT ?= $(PROJECT_ROOT)/build/signoff/yt_slice/report.json
ENGINE_REPORT ?= $(PROJECT_ROOT)/build/signoff/yt_engine/report.json
FLAT_DIR ?= $(PROJECT_ROOT)/build/timing/flat

targets_env = SLICE_REPORT=$(SLICE_REPORT) ENGINE_REPORT=$(ENGINE_REPORT) ENGINE_ODB=$(ENGINE_ODB) FLAT_DIR=$(FLAT_DIR)

.PHONY: targets bad-targets

targets:
	cd $(PROJECT_ROOT) && $(targets_env) SLICE_ODB=$(SLICE_ODB) checks/targets/targets.py

# The slice's LVT and RVT cells are swapped to SLVT in a copy of its
# database. The target passes only when the Vt item fails on that copy.
bad-targets:
	mkdir -p $(TARGETS_WORK)
	cd $(PROJECT_ROOT) && ODB=$(SLICE_ODB) BAD_ODB=$(TARGETS_WORK)/bad_vt.odb openroad -exit -no_splash -threads 1 $(PROJECT_ROOT)/checks/targets/bad_vt.tcl
	cd $(PROJECT_ROOT) && $(targets_env) SLICE_ODB=$(TARGETS_WORK)/bad_vt.odb checks/targets/targets.py | tee $(TARGETS_WORK)/bad_targets.log
	grep -q '^fail Vt mix yt_slice: SLVT' $(TARGETS_WORK)/bad_targets.log
	grep -q '^FAIL targets' $(TARGETS_WORK)/bad_targets.log
