include = "signoff/yt_engine.limits.toml"
design = "designs/yt_engine.json"
# a top of 35,000 cells and eight slices
patience = 4

# the slice's timing views, written from its finished database
[vars]
slice_views = "build/yt_slice/views"

[files]
synth = "build/yt_engine/results/asap7/yt_engine/base/1_2_yosys.v"
odb = "build/yt_engine/results/asap7/yt_engine/base/6_final.odb"
gds = "build/yt_engine/results/asap7/yt_engine/base/6_final.gds"

[[macro]]
name = "yt_slice"
lef = "$slice_views/yt_slice.lef"
gds = "build/yt_slice/results/asap7/yt_slice/base/6_final.gds"
lib = { slow = "$slice_views/yt_slice_slow.lib", fast = "$slice_views/yt_slice_fast.lib", typical = "$slice_views/yt_slice_typ.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

# The accelerator feeds the engine's M7 straps from straps above them. The
# feed points are taken on every fourth M7 strap of each net (43.2 um apart)
# and every 54 um along it.
[power]
sources.VDD = [
    ["M7", 3.72, 27.0], ["M7", 46.92, 27.0], ["M7", 90.12, 27.0], ["M7", 133.32, 27.0], ["M7", 176.52, 27.0], ["M7", 219.72, 27.0], ["M7", 262.92, 27.0], ["M7", 306.12, 27.0], ["M7", 349.32, 27.0], ["M7", 392.52, 27.0], ["M7", 435.72, 27.0], ["M7", 478.92, 27.0], ["M7", 522.12, 27.0], ["M7", 565.32, 27.0], ["M7", 608.52, 27.0], ["M7", 651.72, 27.0], ["M7", 694.92, 27.0],
    ["M7", 3.72, 81.0], ["M7", 46.92, 81.0], ["M7", 90.12, 81.0], ["M7", 133.32, 81.0], ["M7", 176.52, 81.0], ["M7", 219.72, 81.0], ["M7", 262.92, 81.0], ["M7", 306.12, 81.0], ["M7", 349.32, 81.0], ["M7", 392.52, 81.0], ["M7", 435.72, 81.0], ["M7", 478.92, 81.0], ["M7", 522.12, 81.0], ["M7", 565.32, 81.0], ["M7", 608.52, 81.0], ["M7", 651.72, 81.0], ["M7", 694.92, 81.0],
    ["M7", 3.72, 135.0], ["M7", 46.92, 135.0], ["M7", 90.12, 135.0], ["M7", 133.32, 135.0], ["M7", 176.52, 135.0], ["M7", 219.72, 135.0], ["M7", 262.92, 135.0], ["M7", 306.12, 135.0], ["M7", 349.32, 135.0], ["M7", 392.52, 135.0], ["M7", 435.72, 135.0], ["M7", 478.92, 135.0], ["M7", 522.12, 135.0], ["M7", 565.32, 135.0], ["M7", 608.52, 135.0], ["M7", 651.72, 135.0], ["M7", 694.92, 135.0],
    ["M7", 3.72, 189.0], ["M7", 46.92, 189.0], ["M7", 90.12, 189.0], ["M7", 133.32, 189.0], ["M7", 176.52, 189.0], ["M7", 219.72, 189.0], ["M7", 262.92, 189.0], ["M7", 306.12, 189.0], ["M7", 349.32, 189.0], ["M7", 392.52, 189.0], ["M7", 435.72, 189.0], ["M7", 478.92, 189.0], ["M7", 522.12, 189.0], ["M7", 565.32, 189.0], ["M7", 608.52, 189.0], ["M7", 651.72, 189.0], ["M7", 694.92, 189.0],
    ["M7", 3.72, 243.0], ["M7", 46.92, 243.0], ["M7", 90.12, 243.0], ["M7", 133.32, 243.0], ["M7", 176.52, 243.0], ["M7", 219.72, 243.0], ["M7", 262.92, 243.0], ["M7", 306.12, 243.0], ["M7", 349.32, 243.0], ["M7", 392.52, 243.0], ["M7", 435.72, 243.0], ["M7", 478.92, 243.0], ["M7", 522.12, 243.0], ["M7", 565.32, 243.0], ["M7", 608.52, 243.0], ["M7", 651.72, 243.0], ["M7", 694.92, 243.0],
    ["M7", 3.72, 297.0], ["M7", 46.92, 297.0], ["M7", 90.12, 297.0], ["M7", 133.32, 297.0], ["M7", 176.52, 297.0], ["M7", 219.72, 297.0], ["M7", 262.92, 297.0], ["M7", 306.12, 297.0], ["M7", 349.32, 297.0], ["M7", 392.52, 297.0], ["M7", 435.72, 297.0], ["M7", 478.92, 297.0], ["M7", 522.12, 297.0],
    ["M7", 3.72, 351.0], ["M7", 46.92, 351.0], ["M7", 90.12, 351.0], ["M7", 133.32, 351.0], ["M7", 176.52, 351.0], ["M7", 219.72, 351.0], ["M7", 262.92, 351.0], ["M7", 306.12, 351.0], ["M7", 349.32, 351.0], ["M7", 392.52, 351.0], ["M7", 435.72, 351.0], ["M7", 478.92, 351.0], ["M7", 522.12, 351.0],
    ["M7", 3.72, 405.0], ["M7", 46.92, 405.0], ["M7", 90.12, 405.0], ["M7", 133.32, 405.0], ["M7", 176.52, 405.0], ["M7", 219.72, 405.0], ["M7", 262.92, 405.0], ["M7", 306.12, 405.0], ["M7", 349.32, 405.0], ["M7", 392.52, 405.0], ["M7", 435.72, 405.0], ["M7", 478.92, 405.0], ["M7", 522.12, 405.0],
]
sources.VSS = [
    ["M7", 3.08, 27.0], ["M7", 46.28, 27.0], ["M7", 89.48, 27.0], ["M7", 132.68, 27.0], ["M7", 175.88, 27.0], ["M7", 219.08, 27.0], ["M7", 262.28, 27.0], ["M7", 305.48, 27.0], ["M7", 348.68, 27.0], ["M7", 391.88, 27.0], ["M7", 435.08, 27.0], ["M7", 478.28, 27.0], ["M7", 521.48, 27.0], ["M7", 564.68, 27.0], ["M7", 607.88, 27.0], ["M7", 651.08, 27.0], ["M7", 694.28, 27.0],
    ["M7", 3.08, 81.0], ["M7", 46.28, 81.0], ["M7", 89.48, 81.0], ["M7", 132.68, 81.0], ["M7", 175.88, 81.0], ["M7", 219.08, 81.0], ["M7", 262.28, 81.0], ["M7", 305.48, 81.0], ["M7", 348.68, 81.0], ["M7", 391.88, 81.0], ["M7", 435.08, 81.0], ["M7", 478.28, 81.0], ["M7", 521.48, 81.0], ["M7", 564.68, 81.0], ["M7", 607.88, 81.0], ["M7", 651.08, 81.0], ["M7", 694.28, 81.0],
    ["M7", 3.08, 135.0], ["M7", 46.28, 135.0], ["M7", 89.48, 135.0], ["M7", 132.68, 135.0], ["M7", 175.88, 135.0], ["M7", 219.08, 135.0], ["M7", 262.28, 135.0], ["M7", 305.48, 135.0], ["M7", 348.68, 135.0], ["M7", 391.88, 135.0], ["M7", 435.08, 135.0], ["M7", 478.28, 135.0], ["M7", 521.48, 135.0], ["M7", 564.68, 135.0], ["M7", 607.88, 135.0], ["M7", 651.08, 135.0], ["M7", 694.28, 135.0],
    ["M7", 3.08, 189.0], ["M7", 46.28, 189.0], ["M7", 89.48, 189.0], ["M7", 132.68, 189.0], ["M7", 175.88, 189.0], ["M7", 219.08, 189.0], ["M7", 262.28, 189.0], ["M7", 305.48, 189.0], ["M7", 348.68, 189.0], ["M7", 391.88, 189.0], ["M7", 435.08, 189.0], ["M7", 478.28, 189.0], ["M7", 521.48, 189.0], ["M7", 564.68, 189.0], ["M7", 607.88, 189.0], ["M7", 651.08, 189.0], ["M7", 694.28, 189.0],
    ["M7", 3.08, 243.0], ["M7", 46.28, 243.0], ["M7", 89.48, 243.0], ["M7", 132.68, 243.0], ["M7", 175.88, 243.0], ["M7", 219.08, 243.0], ["M7", 262.28, 243.0], ["M7", 305.48, 243.0], ["M7", 348.68, 243.0], ["M7", 391.88, 243.0], ["M7", 435.08, 243.0], ["M7", 478.28, 243.0], ["M7", 521.48, 243.0], ["M7", 564.68, 243.0], ["M7", 607.88, 243.0], ["M7", 651.08, 243.0], ["M7", 694.28, 243.0],
    ["M7", 3.08, 297.0], ["M7", 46.28, 297.0], ["M7", 89.48, 297.0], ["M7", 132.68, 297.0], ["M7", 175.88, 297.0], ["M7", 219.08, 297.0], ["M7", 262.28, 297.0], ["M7", 305.48, 297.0], ["M7", 348.68, 297.0], ["M7", 391.88, 297.0], ["M7", 435.08, 297.0], ["M7", 478.28, 297.0], ["M7", 521.48, 297.0],
    ["M7", 3.08, 351.0], ["M7", 46.28, 351.0], ["M7", 89.48, 351.0], ["M7", 132.68, 351.0], ["M7", 175.88, 351.0], ["M7", 219.08, 351.0], ["M7", 262.28, 351.0], ["M7", 305.48, 351.0], ["M7", 348.68, 351.0], ["M7", 391.88, 351.0], ["M7", 435.08, 351.0], ["M7", 478.28, 351.0], ["M7", 521.48, 351.0],
    ["M7", 3.08, 405.0], ["M7", 46.28, 405.0], ["M7", 89.48, 405.0], ["M7", 132.68, 405.0], ["M7", 175.88, 405.0], ["M7", 219.08, 405.0], ["M7", 262.28, 405.0], ["M7", 305.48, 405.0], ["M7", 348.68, 405.0], ["M7", 391.88, 405.0], ["M7", 435.08, 405.0], ["M7", 478.28, 405.0], ["M7", 521.48, 405.0],
]

[[mode]]
name = "func"
sdc = ["flow/yt_engine/yt_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/yt_engine/yt_engine.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the top's three chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr", "res_data"]
reason = "posting blocks are 64-byte aligned, so araddr[5:0] are zero, and bits 39:38 and 63:56 of the result word are reserved and zero (Yellowtail-SDE interface, Result stream)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans", "qry_data"]
reason = "a transfer is taken on htrans[1] alone, since NONSEQ and SEQ are treated alike, and bits 63:49 of the query word are reserved (Yellowtail-SDE interface, Query stream)"

# clock-domain crossings of the register port (AHB-Lite on clk_ahb, the
# register file on clk_core)
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req", "u_regs.ack"]
reason = "four-phase request and acknowledge between the AHB-Lite port and the register file, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.rst_n"]
reason = "the core's synchronized reset, read in the AHB domain as a level so that the port answers with an error while the core is held in reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_ctrl.u_reset_sync.meta_q", "u_ctrl.u_reset_sync.rst_sync_n"]
reason = "the core reset port is asserted at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.req_write", "u_regport.req_wdata", "u_regport.req_addr"]
reason = "held by the AHB side from the request until the acknowledge returns, and taken in the core domain on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
reason = "held by the core side from the acknowledge until the next request, and taken in the AHB domain on the synchronized acknowledge"

# scan ports in functional mode: held off by scan_en, timed against the
# core clock at the shift mode's share
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
