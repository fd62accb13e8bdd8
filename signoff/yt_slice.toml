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
