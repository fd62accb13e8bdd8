PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WORK ?= $(PROJECT_ROOT)/build/chk
LEVEL ?= yt_slice
ODB ?= $(PROJECT_ROOT)/build/$(LEVEL)/placed.odb
OPENROAD ?= openroad -exit -no_splash

.PHONY: floorplan xcheck bad-floorplan bad-xcheck

floorplan:
	cd $(PROJECT_ROOT) && LEVEL=$(LEVEL) ODB=$(ODB) $(OPENROAD) checks/floorplan.tcl

xcheck:
	$(PROJECT_ROOT)/checks/xcheck/run.sh

# Each bad input must make its check fail on a finding, not on a crash, so
# these targets pass only then.
bad-floorplan:
	mkdir -p $(WORK)
	cd $(PROJECT_ROOT) && ODB=$(ODB) BAD_ODB=$(WORK)/bad.odb $(OPENROAD) checks/bad_floorplan.tcl
	cd $(PROJECT_ROOT) && LEVEL=$(LEVEL) ODB=$(WORK)/bad.odb $(OPENROAD) checks/floorplan.tcl | tee $(WORK)/bad_floorplan.log
	grep -q '^  fail .* ports on .*edge' $(WORK)/bad_floorplan.log

bad-xcheck:
	mkdir -p $(WORK)/bad_rtl $(WORK)/late_ready
	sed "s/ready_q <= 1'b0;//" $(PROJECT_ROOT)/rtl/yt_query.sv > $(WORK)/bad_rtl/yt_query.sv
	$(PROJECT_ROOT)/checks/xcheck/run.sh $(WORK)/bad_rtl | tee $(WORK)/bad_xcheck.log
	grep -q '^FAIL xcheck: [0-9]* unknown' $(WORK)/bad_xcheck.log
	sed "s/localparam int BUFFERS = 3;/localparam int BUFFERS = 2;/" $(PROJECT_ROOT)/rtl/yt_scan.sv > $(WORK)/late_ready/yt_scan.sv
	$(PROJECT_ROOT)/checks/xcheck/run.sh $(WORK)/late_ready | tee $(WORK)/late_ready.log
	grep -q '^FAIL xcheck: qry_ready rose at clk_core edge [0-9]* after the core reset, later than' $(WORK)/late_ready.log

include $(PROJECT_ROOT)/checks/scan/scan.mk
include $(PROJECT_ROOT)/checks/timing/timing.mk
include $(PROJECT_ROOT)/checks/targets/targets.mk
include $(PROJECT_ROOT)/checks/power/power.mk
