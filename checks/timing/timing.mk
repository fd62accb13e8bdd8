PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TIMING_WORK ?= $(PROJECT_ROOT)/build/timing
OPENROAD ?= openroad -exit -no_splash

# sign-off outputs of both levels
ENGINE_OUT ?= $(PROJECT_ROOT)/build/signoff/yt_engine
SLICE_OUT ?= $(PROJECT_ROOT)/build/signoff/yt_slice
ENGINE_NETLIST ?= $(ENGINE_OUT)/layout/final.v
SLICE_NETLIST ?= $(SLICE_OUT)/layout/final.v
ENGINE_PARASITICS ?= $(ENGINE_OUT)/parasitics
SLICE_PARASITICS ?= $(SLICE_OUT)/parasitics

# placed databases, until the levels are routed
PLACED_SLICE_ODB ?= $(PROJECT_ROOT)/build/yt_slice/results/asap7/yt_slice/base/3_3_place_gp.odb
PLACED_ENGINE_ODB ?= $(PROJECT_ROOT)/build/yt_engine/results/asap7/yt_engine/base/3_5_place_dp.odb
PLACED := $(TIMING_WORK)/placed

.PHONY: flat-timing flat-timing-placed flat-timing-estimate bad-flat-timing bad-flat-enable placed-netlists

flat-timing:
	cd $(PROJECT_ROOT) && ENGINE_NETLIST=$(ENGINE_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
	    ENGINE_PARASITICS=$(ENGINE_PARASITICS) SLICE_PARASITICS=$(SLICE_PARASITICS) \
	    REPORT_DIR=$(TIMING_WORK)/flat checks/timing/run.sh

# Netlists and placement parasitics written from the placed databases. The
# platform's wire RC is the same at both corners, so one file serves both.
placed-netlists:
	mkdir -p $(PLACED)/slice $(PLACED)/engine
	cd $(PROJECT_ROOT) && ODB=$(PLACED_SLICE_ODB) NETLIST=$(PLACED)/yt_slice.v SPEF=$(PLACED)/slice/SS.spef \
	    $(OPENROAD) -threads 2 $(PROJECT_ROOT)/checks/timing/placed.tcl
	cd $(PROJECT_ROOT) && ODB=$(PLACED_ENGINE_ODB) NETLIST=$(PLACED)/yt_engine.v SPEF=$(PLACED)/engine/SS.spef \
	    $(OPENROAD) -threads 2 $(PROJECT_ROOT)/checks/timing/placed.tcl
	cp $(PLACED)/slice/SS.spef $(PLACED)/slice/FF.spef
	cp $(PLACED)/engine/SS.spef $(PLACED)/engine/FF.spef

# ideal clocks and no parasitics
flat-timing-placed: placed-netlists
	cd $(PROJECT_ROOT) && ENGINE_NETLIST=$(PLACED)/yt_engine.v SLICE_NETLIST=$(PLACED)/yt_slice.v \
	    CLOCK_TREE_BUILT=0 REPORT_DIR=$(TIMING_WORK)/flat_placed checks/timing/run.sh

# ideal clocks and placement parasitics
flat-timing-estimate: placed-netlists
	cd $(PROJECT_ROOT) && ENGINE_NETLIST=$(PLACED)/yt_engine.v SLICE_NETLIST=$(PLACED)/yt_slice.v \
	    ENGINE_PARASITICS=$(PLACED)/engine SLICE_PARASITICS=$(PLACED)/slice \
	    CLOCK_TREE_BUILT=0 REPORT_DIR=$(TIMING_WORK)/flat_estimate checks/timing/run.sh

# The first flop of each slice loses its clock in a copy of the placed
# slice netlist. The target passes only when the functional setup session
# then fails on unconstrained endpoints.
bad-flat-timing: placed-netlists
	sed '0,/\.CLK([^)]*)/s//.CLK()/' $(PLACED)/yt_slice.v > $(PLACED)/bad_yt_slice.v
	cd $(PROJECT_ROOT) && ENGINE_NETLIST=$(PLACED)/yt_engine.v SLICE_NETLIST=$(PLACED)/bad_yt_slice.v \
	    CLOCK_TREE_BUILT=0 SESSIONS=func:slow REPORT_DIR=$(TIMING_WORK)/flat_bad checks/timing/run.sh \
	    | tee $(TIMING_WORK)/bad_flat_timing.log
	grep -q '^fail flat func slow setup: .* [1-9][0-9]* unconstrained endpoints' $(TIMING_WORK)/bad_flat_timing.log
	grep -q '^FAIL flat-timing' $(TIMING_WORK)/bad_flat_timing.log

# A copy of the engine's SDC holds scan_en at 0 in shift too. The target
# passes only when the shift setup session then finds no timed path from
# scan_en into the top or the slices, and fails.
BAD_ENABLE := $(TIMING_WORK)/flat_bad_enable
bad-flat-enable: placed-netlists
	mkdir -p $(BAD_ENABLE)
	sed 's/^if {$$mode eq "func" && \(\[info exists ::env(SIGNOFF_MODE)\]\)} {$$/if {\1} {/' \
	    $(PROJECT_ROOT)/flow/yt_engine/yt_engine.sdc > $(BAD_ENABLE)/yt_engine.sdc
	cd $(PROJECT_ROOT) && ENGINE_NETLIST=$(PLACED)/yt_engine.v SLICE_NETLIST=$(PLACED)/yt_slice.v \
	    CLOCK_TREE_BUILT=0 SESSIONS=shift:slow SDC=$(BAD_ENABLE)/yt_engine.sdc REPORT_DIR=$(BAD_ENABLE) \
	    checks/timing/run.sh | tee $(TIMING_WORK)/bad_flat_enable.log
	grep -q "^flat shift slow: scan_en setup slack none into the top's SE pins, none through 0 of 8 slice pins" \
	    $(TIMING_WORK)/bad_flat_enable.log
	grep -q '^FAIL flat-timing' $(TIMING_WORK)/bad_flat_enable.log

# clock insertion delay of both levels, flat, on the final layouts, against
# the specification's bound at each corner
INSERTION_LIMIT_SLOW_PS ?= 700
INSERTION_LIMIT_TYPICAL_PS ?= 550
INSERTION_LIMIT_FAST_PS ?= 475
# scan.mk sets SLICE_NETLIST to the slice's database first, so the slice's
# netlist has a name of its own here
INSERTION_SLICE_NETLIST ?= $(SLICE_OUT)/layout/final.v
insertion_env = ENGINE_NETLIST=$(ENGINE_NETLIST) SLICE_NETLIST=$(INSERTION_SLICE_NETLIST) \
    ENGINE_PARASITICS=$(ENGINE_PARASITICS) SLICE_PARASITICS=$(SLICE_PARASITICS) \
    INSERTION_LIMIT_SLOW_PS=$(INSERTION_LIMIT_SLOW_PS) INSERTION_LIMIT_TYPICAL_PS=$(INSERTION_LIMIT_TYPICAL_PS) \
    INSERTION_LIMIT_FAST_PS=$(INSERTION_LIMIT_FAST_PS)

.PHONY: insertion bad-insertion

insertion:
	cd $(PROJECT_ROOT) && $(insertion_env) REPORT_DIR=$(TIMING_WORK)/insertion checks/timing/insertion.sh

# The first flop of the slice netlist loses its clock pin's connection in a
# copy, so one register in each slice has no clock. The target passes only
# when the slow corner then fails on those eight registers.
bad-insertion:
	mkdir -p $(TIMING_WORK)/insertion_bad
	sed '0,/\.CLK([^)]*)/s//.CLK()/' $(INSERTION_SLICE_NETLIST) > $(TIMING_WORK)/insertion_bad/yt_slice.v
	cd $(PROJECT_ROOT) && $(insertion_env) SLICE_NETLIST=$(TIMING_WORK)/insertion_bad/yt_slice.v CORNERS=slow \
	    REPORT_DIR=$(TIMING_WORK)/insertion_bad checks/timing/insertion.sh | tee $(TIMING_WORK)/bad_insertion.log
	grep -q '^fail insertion slow: not measured, 8 registers without a clock' $(TIMING_WORK)/bad_insertion.log
	grep -q '^FAIL insertion' $(TIMING_WORK)/bad_insertion.log
