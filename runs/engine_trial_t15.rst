Engine trial on the present RTL (run t15)
=========================================

The engine's RTL and constraints changed after release 1.0 (commits e6e6971
to 1a02e25), and the engine has not been laid out since.  Run t15 built the
engine of commit 10170c2 from synthesis through global route, to judge the
top's placement and timing before the final run.  It read the plain views
of the slice of run s14 (commit 3eb5410, written from its finished database
with ``make -f flow/Makefile yt_slice-views VIEW_SOURCE=6_final``), whose
pins and outline are those of the present slice, and it ran on four threads
in a build folder of its own::

   make -f flow/Makefile yt_engine-grt BUILD=<folder> \
       ENGINE_SLICE_VIEWS=<folder>/yt_slice/views NUM_CORES=4

The slice views are those of an older slice, so the timing at the slice
pins is an estimate, and no ECO round, detailed route or sign-off ran.

Results
-------

Global route ends without overflow (15.5% of the routing resource used,
design area 199,093 um^2 at 65% utilization).  The flow's repair after
global route reports setup +0.030 ps at its own parasitics and leaves hold
at -15.1 ps, and the report after the stage reads::

   wns max -32.54
   tns max -40.31
   Startpoint: u_spine/slice_term_suffix[4]$_DFF_P_
   Endpoint: u_slice4 (rising edge-triggered flip-flop clocked by clk_core)
                                   -32.54   slack (VIOLATED)
   Startpoint: res_ready (input port clocked by clk_core)
   Endpoint: u_merger/spare_word[51]$_DFFE_PP_
                                   -14.82   slack (VIOLATED)
   max slew violation count 7

The setup miss is a spine register into a slice pin, on the old slice's
views, and the hold miss is the result port's ready into the merger.  No
placement or congestion problem from the changed top RTL (per-slice sweep
starts, the result's wait for descriptor reads, the arbiter's mid-block
priority) appeared at this stage.

Stage times on four threads: detailed placement 200 s, clock tree 871 s,
global route with repair 3,542 s.
