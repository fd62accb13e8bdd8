export DESIGN_NAME = yt_slice
export PLATFORM = asap7

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

# synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/designs/yt_slice.json))
export SDC_FILE = $(LEVEL_DIR)/yt_slice.sdc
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

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# The flow repairs at slow and fast. The typical corner serves the timing
# views only, since sign-off compares the slow and fast views against it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The core keeps the outline of the netlist at RTL freeze, sized then for
# cells and macros at 46% in the plan's shape of 106 by 154 um, since the
# engine's floorplan and the specification's die area rest on it. Later RTL
# fills it further, up to the floorplan check's 48%.
export SLICE_CORE_SIZE = 126.468 183.87
export SLICE_UTILIZATION_MAX = 48
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/core_size.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export HOLD_SLACK_MARGIN = 10

# clock tree
# The hooks build the leaf stage (clock gates and leaf buffers) and hang the
# macro clock pins. The timing repair on the built tree opens the routing
# stage (grt_pre.tcl). The tree builder sees one stand-in flop for each
# leaf driver, whose clock pin carries about a quarter of the driver's load,
# so its clusters are kept to ten.
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export YT_SDC = $(SDC_FILE)
export LEVEL_DIR
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
    -root_buf BUFx24_ASAP7_75t_L -sink_clustering_size 10 -sink_clustering_max_diameter 40 \
    -dont_use_dummy_load

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_pre.tcl

# The repair after global routing works on the worst tenth of the failing
# endpoints. Without it the scan enables of the gate copies, whose long nets
# only global route parasitics show, reached 503 ps of slew routed, and the
# input port registers missed hold by 15 ps.
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP = 1
