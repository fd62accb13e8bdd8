PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(PROJECT_ROOT)/build
RESULTS ?= $(BUILD)/yt_engine/results/asap7/yt_engine
BASE_ODB ?= $(RESULTS)/base/6_final.odb
ECO_ODB ?= $(RESULTS)/eco/6_final.odb
BASE_GDS ?= $(RESULTS)/base/6_final.gds
ECO_GDS ?= $(RESULTS)/eco/6_final.gds
SLICE_GDS ?= $(BUILD)/yt_slice/results/asap7/yt_slice/base/6_final.gds
WORK ?= $(BUILD)/chk/eco
NOTCH_STRIP ?= $(shell sed -n 's/^export NOTCH_STRIP *= *//p' $(PROJECT_ROOT)/flow/yt_engine/config.mk)
OPENROAD ?= openroad -exit -no_splash
PYTHON ?= $(or $(PYTHON_EXE),python3)
HERE := $(PROJECT_ROOT)/checks/eco

.PHONY: eco strip slices bad-strip bad-slices

eco: strip slices

strip:
	mkdir -p $(WORK)
	BASE_ODB=$(BASE_ODB) ECO_ODB=$(ECO_ODB) NOTCH_STRIP=$(NOTCH_STRIP) STRIP_FILE=$(WORK)/strip.txt \
	    $(OPENROAD) $(HERE)/strip.tcl
	$(PYTHON) $(HERE)/strip_gds.py $(ECO_GDS) $(WORK)/strip.txt

slices:
	$(PYTHON) $(HERE)/slices.py $(SLICE_GDS) $(BASE_GDS) $(ECO_GDS)

# Each bad input must make its check fail on a finding, not on a crash, so
# these targets pass only then. The base's own GDS still has its straps and
# AR wires in the strip.
bad-strip:
	mkdir -p $(WORK)
	ECO_ODB=$(ECO_ODB) BAD_ODB=$(WORK)/bad.odb $(OPENROAD) $(HERE)/bad_strip.tcl
	! BASE_ODB=$(BASE_ODB) ECO_ODB=$(WORK)/bad.odb NOTCH_STRIP=$(NOTCH_STRIP) STRIP_FILE=$(WORK)/bad_strip.txt \
	    $(OPENROAD) $(HERE)/strip.tcl > $(WORK)/bad_strip.log
	cat $(WORK)/bad_strip.log
	grep -q '^  fail strip: 1 cells bad_strip_cell' $(WORK)/bad_strip.log
	grep -q '^FAIL strip: 1 items' $(WORK)/bad_strip.log
	! $(PYTHON) $(HERE)/strip_gds.py $(BASE_GDS) $(WORK)/bad_strip.txt > $(WORK)/bad_strip_gds.log
	cat $(WORK)/bad_strip_gds.log
	grep -q '^  fail 70/0' $(WORK)/bad_strip_gds.log

bad-slices:
	mkdir -p $(WORK)
	$(PYTHON) $(HERE)/bad_slice.py $(SLICE_GDS) $(WORK)/bad_slice.gds
	! $(PYTHON) $(HERE)/slices.py $(WORK)/bad_slice.gds $(ECO_GDS) > $(WORK)/bad_slices.log
	cat $(WORK)/bad_slices.log
	grep -q 'yt_slice layer .* differs in 1 polygons' $(WORK)/bad_slices.log
