# OpenROAD-flow-scripts runs, one work folder per level under build/
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(PROJECT_ROOT)/build

# A fixed thread count keeps placement and repair repeatable from run to run.
NUM_CORES := 12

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

$(foreach level,$(LEVELS),$(level)-route):
	$(call orfs,$(@:-route=)) route

# The slice's ECO runs on the routed database between the route and finish
# stages. It times with extracted parasitics, so the finish stage runs once
# ahead of it: sign-off's extraction from that run is read when it is newer,
# the finish stage's own otherwise, as in a build from a clean checkout. The
# ECO rewrites 5_route.odb, and the finish stage after it then builds the
# final views again. It reads the slice's SDC against the present tree
# (ECO_SDC), so that port budgets count from the same register as sign-off's.
# The route stage's SDC counted them from a register 26 ps later, and run s15
# then read over 10 ps of hold slack at spine inputs that sign-off missed by
# 4.8 ps. Every endpoint below 5 ps of hold slack gets delay cells
# (ECO_HOLD_ALL), not only scan inputs and the D pins that input ports reach
# through buffers: on run s16 the synchronous reset's AND gate stood between
# req_grant and its register, and sign-off read -9.1 ps of hold at 37 such
# endpoints that the ECO had not listed. SLICE_ECO=0 leaves the ECO out.
SLICE_ECO ?= 1
ECO_PARASITICS ?= $(BUILD)/signoff/yt_slice/parasitics
ECO_yt_slice_1 = $(call orfs,yt_slice) finish && $(call orfs,yt_slice) run \
    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_PARASITICS=$(ECO_PARASITICS) \
    ECO_SDC=$(PROJECT_ROOT)/flow/yt_slice/yt_slice.sdc ECO_HOLD_ALL=1 ECO_HOLD_TRIGGER=5
ECO_yt_slice_0 = true
ECO_yt_slice = $(ECO_yt_slice_$(SLICE_ECO))
# The engine's ECO runs in rounds, each on the last round's routed database
# and sign-off's extraction of it, the finish stage's own when no sign-off
# run is newer. Every round reads the engine's SDC against the present tree,
# as the slice's ECO does, and every step finds its cells by what they serve:
# a register pattern, a clock tap, a port, or the paths that miss.
# The first clocks the spine's broadcast registers early on leaf buffers of
# their own (the term registers about 90 ps, the beat registers 40 ps, whose
# broadcast into the far slices is the longest path of the top), moves the
# drivers of slow nets to SLVT and sizes them until cell pins see at most
# 300 ps and slice inputs 140 ps (the slice's views allow 150 ps), swaps and
# repairs every endpoint below 5 ps of setup slack and delays every one below
# 5 ps of hold slack. The second repeats the repairs with a setup margin of
# 10 ps. The third moves the port registers' leaves to within 20 ps of the
# registers' mean clock arrival, then repairs again. The fourth takes back
# the first round's hold cells at u_spine/reg_rdata so that their delay goes
# where the short paths have room, and repairs again. The fifth counts each
# pin's hold cells once from the slacks read before any goes in, and splits
# the nets that their largest driver leaves over the slew target.
ENGINE_ECO ?= 1
ENGINE_ECO_PARASITICS ?= $(BUILD)/signoff/yt_engine/parasitics
ENGINE_ECO_REPAIRS = ECO_SLVT_SHARE=0.22 ECO_SETUP_REPAIR=1 ECO_HOLD_ALL=1 ECO_CLOCK_SIZE=1 \
    ECO_HOLD_TRIGGER=5 ECO_SLEW_TARGET=300 ECO_SLICE_SLEW_TARGET=140 ECO_SDC=$(PROJECT_ROOT)/flow/yt_engine/yt_engine.sdc
ENGINE_ECO_ROUND_1 = ECO_SETUP_MARGIN=5 ECO_EARLY_CLOCK="u_spine/slice_term_* 90 u_spine/slice_beat_data* 40"
ENGINE_ECO_ROUND_2 = ECO_SETUP_MARGIN=10
ENGINE_ECO_ROUND_3 = ECO_SETUP_MARGIN=10 ECO_PORT_WINDOW=20 ECO_PORT_NAMES="qry_* res_* m_axi_*"
ENGINE_ECO_ROUND_4 = ECO_SETUP_MARGIN=10 ECO_HOLD_UNDO="u_spine/reg_rdata*" ECO_HOLD_POINT=room
ENGINE_ECO_ROUND_5 = ECO_SETUP_MARGIN=10 ECO_HOLD_POINT=room ECO_HOLD_COUNT=once ECO_SLEW_SPLIT=1
ENGINE_ECO_ROUNDS = 1 2 3 4 5
# One round, with the finish stage ahead of it for its extraction. Where the
# run ends inside a setup repair with buffer moves (an RSZ-0074 stop or a
# crash, see flow/common/eco.tcl), it leaves ENGINE_ECO_BUFFER_STOP, and the
# round runs again from the same routed database with sizing and Vt swaps
# alone (ECO_SETUP_BUFFERS=0), logged as 5_N_eco_sized.log beside the
# ended run's 5_N_eco.log. Any other failure ends the round.
ENGINE_ECO_BUFFER_STOP = $(BUILD)/yt_engine/eco_buffer_stop
eco_round_log = 5_$(shell echo $$(( $(1) + 3 )))_eco
eco_round = $(call orfs,yt_engine) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl \
    ECO_PARASITICS=$(ENGINE_ECO_PARASITICS) ECO_BUFFER_STOP=$(ENGINE_ECO_BUFFER_STOP) \
    $(ENGINE_ECO_REPAIRS) $(ENGINE_ECO_ROUND_$(1))
.PHONY: $(foreach round,$(ENGINE_ECO_ROUNDS),yt_engine-eco-$(round))
$(foreach round,$(ENGINE_ECO_ROUNDS),yt_engine-eco-$(round)):
	$(call orfs,yt_engine) finish
	rm -f $(ENGINE_ECO_BUFFER_STOP)
	$(call eco_round,$(@:yt_engine-eco-%=%)) RUN_LOG_NAME_STEM=$(call eco_round_log,$(@:yt_engine-eco-%=%)) || \
	    { test -f $(ENGINE_ECO_BUFFER_STOP) && rm -f $(ENGINE_ECO_BUFFER_STOP) && \
	      echo "yt_engine-eco-$(@:yt_engine-eco-%=%): the run ended in its setup repair with buffer moves, the round runs again without them" && \
	      $(call eco_round,$(@:yt_engine-eco-%=%)) RUN_LOG_NAME_STEM=$(call eco_round_log,$(@:yt_engine-eco-%=%))_sized \
	          ECO_SETUP_BUFFERS=0; }
ECO_yt_engine_1 = $(foreach round,$(ENGINE_ECO_ROUNDS),$(MAKE) -f $(PROJECT_ROOT)/flow/Makefile yt_engine-eco-$(round) &&) true
ECO_yt_engine_0 = true
ECO_yt_engine = $(ECO_yt_engine_$(ENGINE_ECO))
$(foreach level,$(LEVELS),$(level)-final):
	$(call orfs,$(@:-final=)) route
	$(ECO_$(@:-final=))
	$(call orfs,$(@:-final=)) finish

.PHONY: $(foreach level,$(LEVELS),$(level)-cts $(level)-grt $(level)-route $(level)-final)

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
