include = "signoff/yt_slice.limits.toml"
design = "designs/yt_slice.json"

[files]
synth = "build/yt_slice/results/asap7/yt_slice/base/1_2_yosys.v"
odb = "build/yt_slice/results/asap7/yt_slice/base/6_final.odb"
gds = "build/yt_slice/results/asap7/yt_slice/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

# the design's bench holds its twelve runs, so the cases that answer the
# mutant survivors run here: a tie that only the sweep places, a block that
# only an exact range maximum skips, term completion with bank 0 idle, and
# the crossbar rate after lane 7 has queued
[[extra_bench]]
top = "yt_tb"
files = ["rtl/yt_reset_sync.sv", "rtl/yt_ctrl.sv", "rtl/yt_regport.sv", "rtl/yt_regs.sv", "rtl/yt_query.sv",
         "rtl/yt_fetch.sv", "rtl/yt_merger.sv", "rtl/yt_thr_copy.sv", "rtl/yt_spine.sv", "rtl/yt_engine.sv",
         "tb/yt_tb_axi.sv", "tb/yt_tb_ahb.sv", "tb/yt_tb_query.sv", "tb/yt_tb_result.sv", "tb/yt_tb.sv"]
plusargs = ["+test=cases +case=drain,tiestep,tieword,rangeround,phantom +seed=13"]

[[mode]]
name = "func"
sdc = ["flow/yt_slice/yt_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/yt_slice/yt_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the two chains stitched after placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "the slice's write data is the engine's 32-bit register bus, and its only writable fields (error clear, skip disable) take bit 0"

# slice ports: every input is captured and every output launched by a flop at
# the slice's edge, so the top's spine route takes 560 ps of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
