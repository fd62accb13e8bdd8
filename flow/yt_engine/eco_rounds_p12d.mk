# Rounds 1 to 6 of the engine's ECO as they ran on run p12d (commit 7a14f64;
# release 1.0 is commit 0faea4d). Rounds 4 to 6 name cells by the numbers
# that run's counters gave them and place one at a fixed point, so they
# serve only that run's database, and flow/Makefile does not include this
# file. To run them on that database, include it after flow/Makefile's
# engine ECO settings.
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
