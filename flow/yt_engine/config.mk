export DESIGN_NAME = yt_engine
export PLATFORM = asap7

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

# hardened slice
# Its LEF and timing views come from the slice's own run. Until the timing
# views exist, synthesis keeps the slice as a black box. The slice's RTL is
# read whole for its ports, so its SRAMs are named by their Liberty there.
# The views are those whose checks follow the slew at the slice's pin, with
# the specification's budget as each loaded input's max_transition.
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/yt_slice/slew_views
SLICE_SLOW_LIB := $(wildcard $(SLICE_VIEWS)/yt_slice_slow.lib)
SLICE_FAST_LIB := $(wildcard $(SLICE_VIEWS)/yt_slice_fast.lib)
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/yt_slice.lef
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
ifeq ($(SLICE_SLOW_LIB),)
export SYNTH_BLACKBOXES = yt_slice
endif

# The routed slice's GDS is merged into the engine's. Until it exists the
# slice stays an empty cell, and the SRAM macros inside it have none.
SLICE_GDS := $(wildcard $(PROJECT_ROOT)/build/yt_slice/results/asap7/yt_slice/base/6_final.gds)
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = $(if $(SLICE_GDS),fake.*,yt_slice|fake.*)

# synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/designs/yt_engine.json))
export SDC_FILE = $(LEVEL_DIR)/yt_engine.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# The platform sets this list with '=' after this file is read, so it is fixed here by override.
# DFFHQx4 has no scan twin, and SDFH and ICG stay usable for the scan swap and the clock gates.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
export DONT_USE_CELLS

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)
# the typical corner, for the hand-off views only
SLICE_TYP_LIB := $(wildcard $(SLICE_VIEWS)/yt_slice_typ.lib)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_TYP_LIB)

# floorplan
export SLICE_CHANNEL = 12
export DIE_ASPECT = 1.6
export SPINE_MIN_HEIGHT = 60
export NOTCH_STRIP = 0.08
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The placer's routing estimate read 40% of the tiles as overflowed and kept
# inflating cells for over 20 minutes, while the global router found no
# overflow once the cells were legal. Routability is judged by the router.
# At a density of 0.60 the merger packed into one block of the spine, and
# detailed routing there ended its first pass at 26,313 violations after
# 54 minutes. The spine's east half stood empty, so the logic is spread.
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/gpl_pre.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/dpl_reach.tcl
export HOLD_SLACK_MARGIN = 10

# clock tree
# One trunk carries the slice taps and the top's register taps, and the taps
# are trimmed until the slice pins stand ahead of the registers' mean by the
# slice's insertion delay. The routed slice states that delay with its views.
# The placed slice's views are written with ideal clocks, so their arcs hold
# no insertion and the slice pins then stand at the mean.
SLICE_INSERTION_FILE := $(wildcard $(SLICE_VIEWS)/insertion.txt)
export SLICE_INSERTION ?= $(if $(SLICE_INSERTION_FILE),$(strip $(shell cat $(SLICE_INSERTION_FILE))),0)
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ENGINE_SDC = $(SDC_FILE)
export LEVEL_DIR
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The trunk's buffers stand at most this far apart, and the top's leaf
# drivers are shared out among this many register taps along the spine.
# Each gate copy and each leaf buffer drives at most GATE_SPLIT_SIZE and
# LEAF_GROUP_SIZE registers, and the gate is the one whose delay at that
# load matches the leaf buffer's at the slow corner (44.6 against 43.6 ps at
# 24 fF).
export TRUNK_SPACING = 150
export REGISTER_TAPS = 8
export GATE_SPLIT_SIZE = 16
export LEAF_GROUP_SIZE = 16
export GATE_MASTER = ICGx8DC_ASAP7_75t_R
export LEAF_BUFFER = BUFx12_ASAP7_75t_L
# A cloned gate copy took a flat name that holds the hierarchy divider, and
# the views lost that net's parasitics. Gates are not cloned.
export SKIP_GATE_CLONING = 1
# The builder's own choice (clusters of 20 sinks, 50 um across) left leaf
# nets in the merger with 114 ps of slew at the typical corner, over the
# 60 ps that sign-off allows at a clock pin.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 30

# global route
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_pre.tcl

# detailed route
# The first five passes took two hours on the second pass's layout and left
# 38 violations, from 24,102 after the first. Later passes, with few
# violations left, take minutes each. The count is capped so that the run
# ends in time for the sign-off run, which judges what is left.
export DETAILED_ROUTE_END_ITERATION = 10

# final report
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_pre.tcl
