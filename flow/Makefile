# OpenROAD-flow-scripts runs, one work folder per level under build/
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(PROJECT_ROOT)/build

# A fixed thread count keeps placement and repair repeatable from run to run.
NUM_CORES := 8

LEVELS := yt_slice yt_engine
# The slice's plain views (checks at zero input slew) are written to
# SLICE_VIEWS, its views on the pin's slew to SLEW_VIEW_DIR. The engine is
# built on the second (ENGINE_SLICE_VIEWS).
SLICE_VIEWS ?= $(BUILD)/yt_slice/views
SLEW_VIEW_DIR ?= $(BUILD)/yt_slice/slew_views
ENGINE_SLICE_VIEWS ?= $(SLEW_VIEW_DIR)
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) SLICE_VIEWS=$(ENGINE_SLICE_VIEWS)

.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-clean)

# The engine's netlist needs no slice views: without them the slice stays a
# black box, and only the floorplan needs its LEF.
$(foreach level,$(LEVELS),$(level)-synth):
	$(call orfs,$(@:-synth=)) $(BUILD)/$(@:-synth=)/results/asap7/$(@:-synth=)/base/1_2_yosys.v

$(foreach level,$(LEVELS),$(level)-floorplan):
	$(call orfs,$(@:-floorplan=)) floorplan

# The slice stops after global placement, the stage that CI judges. The
# engine goes on to detailed placement, since only legalization clears the
# strip that the late change takes of the cells that global placement spreads.
PLACE_STAGE_yt_slice := 3_3_place_gp
PLACE_STAGE_yt_engine := 3_5_place_dp
$(foreach level,$(LEVELS),$(level)-place):
	$(call orfs,$(@:-place=)) $(PLACE_STAGE_$(@:-place=))
	cp $(BUILD)/$(@:-place=)/results/asap7/$(@:-place=)/base/$(PLACE_STAGE_$(@:-place=)).odb $(BUILD)/$(@:-place=)/placed.odb

# clock tree, global route and the finished layout with its GDS
$(foreach level,$(LEVELS),$(level)-cts):
	$(call orfs,$(@:-cts=)) cts

$(foreach level,$(LEVELS),$(level)-grt):
	$(call orfs,$(@:-grt=)) grt

# The slice's ECO runs on the routed database between the route and finish
# stages. It times with extracted parasitics, so the finish stage runs once
# ahead of it: sign-off's extraction from that run is read when it is newer,
# the finish stage's own otherwise. The ECO rewrites 5_route.odb, and the
# finish stage after it then builds the final views again. The slice's
# sign-off layout is the ECO's. Its detailed routing took about three hours on
# four threads and ended clean. That run read an earlier sign-off run's
# parasitics, and a build from a clean checkout reads the finish stage's own,
# so a rebuild can pick other cells. SLICE_ECO=0 leaves the ECO out.
SLICE_ECO ?= 1
ECO_PARASITICS ?= $(BUILD)/signoff/yt_slice/parasitics
ECO_yt_slice_1 = $(call orfs,yt_slice) finish && $(call orfs,yt_slice) run \
    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_PARASITICS=$(ECO_PARASITICS)
ECO_yt_slice_0 = true
ECO_yt_slice = $(ECO_yt_slice_$(SLICE_ECO))
# The engine's ECO runs in rounds, each on the last round's routed database
# and sign-off's extraction of it. The first clocks the spine's broadcast
# registers early on leaf buffers of their own (the term registers about
# 90 ps, the beat registers 40 ps: their broadcast into slice 4 missed setup
# by up to 111.7 ps on run p10), moves the drivers of slow nets to SLVT and
# sizes them until cell pins see at most 300 ps and slice inputs 140 ps
# (the slice's views allow 150 ps), swaps and repairs every endpoint below
# 5 ps of setup slack and delays every one below 5 ps of hold slack. The
# second repeats the repairs with a setup margin of 10 ps. The third moves
# the port registers' leaves to within 20 ps of the registers' mean clock
# arrival (on run p10 the AXI4 read data sat 50 to 65 ps early, the query
# and result registers 35 to 60 ps late), puts four delay cells ahead of
# slice 4's clock tap (its pin sat 100 ps ahead of slices 0, 5 and 6, and
# the broadcast into it missed setup by 86 ps with 210 ps to spare on its
# outputs), then repairs again. The fourth reads the SDC again against the
# present tree (the route stage's port delays counted from a register that
# sat 34 ps before the mean at the slow corner by then), takes back the
# first round's hold cells at u_spine/reg_rdata so that their delay goes
# where the short paths have room, and moves the clock gate under run
# p11e's one DRC marker (V1.S.2) 0.054 um west.
# The fifth takes out the fourth round's surplus hold cells in front of
# u_query/in_data, the last ones before each D pin: as many as leave at
# least 8 ps of hold slack at the fast corner on sign-off's extraction of
# run p12a, on the bits with less than 15 ps of setup slack at the slow
# corner (each BUFx2 there gave 12 ps at the fast corner and 28 ps at the
# slow one), and the flow's hold buffer on qry_valid's path to
# u_query/port_left (-19.2 ps of setup); it clocks the query's and the
# result's latest port leaves a few ps earlier by an SLVT swap (the result's
# spare_word sat 45.2 ps after the mean at the fast corner) and the
# port_left leaf a few ps later by an RVT one, splits the nets that their
# largest driver leaves over the slew target, and counts each hold chain
# once. The sixth is a swap alone, which keeps every wire: the input buffer
# of qry_data[29] to RVT, for the 2.0 ps of hold that u_query/in_data[29]
# missed at the fast corner with 24.0 ps of setup slack at the slow one.
ENGINE_ECO_REMOVE = u_query/hold36675 eco_hold39578 eco_hold39570 eco_hold39568 eco_hold39533 eco_hold39567 eco_hold39532 eco_hold39566 eco_hold39528 eco_hold39474 eco_hold39569 eco_hold39534 eco_hold39535 eco_hold39101 eco_hold38784 eco_hold39531
ENGINE_ECO_SWAP = eco_port_leaf_6 BUFx12_ASAP7_75t_SL eco_port_leaf_8 BUFx12_ASAP7_75t_SL \
    eco_port_leaf_9 BUFx12_ASAP7_75t_SL clkleaf_9 BUFx12_ASAP7_75t_SL eco_port_leaf_2 BUFx12_ASAP7_75t_R
ENGINE_ECO ?= 1
ENGINE_ECO_PARASITICS ?= $(BUILD)/signoff/yt_engine/parasitics
ENGINE_ECO_REPAIRS = ECO_SLVT_SHARE=0.22 ECO_SETUP_REPAIR=1 ECO_HOLD_ALL=1 ECO_CLOCK_SIZE=1 \
    ECO_HOLD_TRIGGER=5 ECO_SLEW_TARGET=300 ECO_SLICE_SLEW_TARGET=140
ECO_yt_engine_1 = $(call orfs,yt_engine) finish && $(call orfs,yt_engine) run \
    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_PARASITICS=$(ENGINE_ECO_PARASITICS) \
    $(ENGINE_ECO_REPAIRS) ECO_SETUP_MARGIN=5 ECO_EARLY_CLOCK="u_spine/slice_term_* 90 u_spine/slice_beat_data* 40" && \
    $(call orfs,yt_engine) finish && $(call orfs,yt_engine) run \
    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_eco ECO_PARASITICS=$(ENGINE_ECO_PARASITICS) \
    $(ENGINE_ECO_REPAIRS) ECO_SETUP_MARGIN=10 && \
    $(call orfs,yt_engine) finish && $(call orfs,yt_engine) run \
    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_6_eco ECO_PARASITICS=$(ENGINE_ECO_PARASITICS) \
    $(ENGINE_ECO_REPAIRS) ECO_SETUP_MARGIN=10 ECO_PORT_WINDOW=20 ECO_PORT_NAMES="qry_* res_* m_axi_*" \
    ECO_CLOCK_DELAY="clktap_u_slice4 4" && \
    $(call orfs,yt_engine) finish && $(call orfs,yt_engine) run \
    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_7_eco ECO_PARASITICS=$(ENGINE_ECO_PARASITICS) \
    $(ENGINE_ECO_REPAIRS) ECO_SETUP_MARGIN=10 ECO_SDC=$(PROJECT_ROOT)/flow/yt_engine/yt_engine.sdc \
    ECO_HOLD_UNDO="u_spine/reg_rdata*" ECO_HOLD_POINT=room \
    ECO_PLACE="u_query/g_entry[13].u_gate/u_icg_split3 167.238 247.05" && \
    $(call orfs,yt_engine) finish && $(call orfs,yt_engine) run \
    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_8_eco ECO_PARASITICS=$(ENGINE_ECO_PARASITICS) \
    $(ENGINE_ECO_REPAIRS) ECO_SETUP_MARGIN=10 ECO_SDC=$(PROJECT_ROOT)/flow/yt_engine/yt_engine.sdc \
    ECO_HOLD_POINT=room ECO_HOLD_COUNT=once ECO_SLEW_SPLIT=1 ECO_REMOVE="$(ENGINE_ECO_REMOVE)" \
    ECO_SWAP="$(ENGINE_ECO_SWAP)" && \
    $(call orfs,yt_engine) finish && $(call orfs,yt_engine) run \
    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_9_eco ECO_PARASITICS=$(ENGINE_ECO_PARASITICS) \
    ECO_SETUP_MARGIN=0 ECO_SDC=$(PROJECT_ROOT)/flow/yt_engine/yt_engine.sdc ECO_SWAP="input642 BUFx2_ASAP7_75t_R"
ECO_yt_engine_0 = true
ECO_yt_engine = $(ECO_yt_engine_$(ENGINE_ECO))
$(foreach level,$(LEVELS),$(level)-final):
	$(call orfs,$(@:-final=)) route
	$(ECO_$(@:-final=))
	$(call orfs,$(@:-final=)) finish

.PHONY: $(foreach level,$(LEVELS),$(level)-cts $(level)-grt $(level)-final)

$(foreach level,$(LEVELS),$(level)-clean):
	rm -rf $(BUILD)/$(@:-clean=)

# Timing and abstract views: the slice's for the engine, from the placed
# database in CI and from the finished one for sign-off, and both levels'
# for hand-off. Each corner is written in a session of its own.
VIEW_SOURCE ?= 3_3_place_gp
VIEW_DIR_yt_slice = $(SLICE_VIEWS)
VIEW_DIR_yt_engine = $(BUILD)/yt_engine/views
.PHONY: $(foreach level,$(LEVELS),$(level)-views)
$(foreach level,$(LEVELS),$(level)-views):
	for corner in slow fast typ; do \
	    $(call orfs,$(@:-views=)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/views.tcl \
	        CORNERS=$$corner VIEW_SOURCE=$(VIEW_SOURCE) VIEW_DIR=$(VIEW_DIR_$(@:-views=)) || exit 1; \
	done

# Slice views whose setup and hold checks follow the slew at the pin, merged
# from runs at several input slews, with the budget as each loaded input's
# max_transition. The plain views take every check at zero slew and set no
# limit, so the engine's timing with them misses slow edges at slice pins.
SLEW_VIEW_SLEWS ?= 0 40 80 150 320 640
SLEW_VIEW_BUDGET ?= 150
.PHONY: yt_slice-slew-views
yt_slice-slew-views:
	for corner in slow fast typ; do \
	    for slew in $(SLEW_VIEW_SLEWS); do \
	        $(call orfs,yt_slice) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$${corner}_$$slew \
	            CORNERS=$$corner VIEW_SOURCE=$(VIEW_SOURCE) INPUT_SLEW=$$slew VIEW_DIR=$(SLEW_VIEW_DIR)/slew_$$slew || exit 1; \
	    done; \
	    python3 $(PROJECT_ROOT)/flow/common/slew_views.py --budget $(SLEW_VIEW_BUDGET) --out $(SLEW_VIEW_DIR)/yt_slice_$$corner.lib \
	        $(foreach slew,$(SLEW_VIEW_SLEWS),$(slew)=$(SLEW_VIEW_DIR)/slew_$(slew)/yt_slice_$$corner.lib) || exit 1; \
	done
	cp $(SLEW_VIEW_DIR)/slew_0/yt_slice.lef $(SLEW_VIEW_DIR)/slew_0/insertion*.txt $(SLEW_VIEW_DIR)/

# placed timing at the slow corner and hold at the fast one
.PHONY: $(foreach level,$(LEVELS),$(level)-report)
$(foreach level,$(LEVELS),$(level)-report):
	$(call orfs,$(@:-report=)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_place.tcl REPORT_STAGE=$(PLACE_STAGE_$(@:-report=))

# placement picture, one color per unit
.PHONY: $(foreach level,$(LEVELS),$(level)-picture)
$(foreach level,$(LEVELS),$(level)-picture):
	PICTURE_ODB=$(BUILD)/$(@:-picture=)/placed.odb PICTURE_BOXES=$(BUILD)/$(@:-picture=)/placed.boxes \
	    openroad -exit -no_splash $(PROJECT_ROOT)/flow/picture.tcl
	klayout -zz -r $(PROJECT_ROOT)/flow/picture.py -rd boxes=$(BUILD)/$(@:-picture=)/placed.boxes -rd png=$(BUILD)/$(@:-picture=)/placed.png

# picture of the finished layout, from its GDS
.PHONY: $(foreach level,$(LEVELS),$(level)-layout)
$(foreach level,$(LEVELS),$(level)-layout):
	klayout -zz -r $(PROJECT_ROOT)/flow/layout.py -rd gds=$(BUILD)/$(@:-layout=)/results/asap7/$(@:-layout=)/base/6_final.gds \
	    -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(BUILD)/$(@:-layout=)/layout.png
