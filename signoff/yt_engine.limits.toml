# Yellowtail-SDE engine top: eight hardened slices, the term table, fetch arbiter, merger and register port
kind = "block"
kit = "asap7"
cells = 36000                 # ceiling: twice the top's own planned 18,000 cells

[limits]
ir_drop_pct = 2.0             # the engine's share of the 3% per rail; each slice takes 1%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.8888         # crossings and asynchronous inputs: one core clock period at most

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8888            # 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 2.0               # AHB-Lite fabric, 500 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.060]

# scan shift mode: both clock ports are driven by the tester
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_ahb"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "qry_*"                # query stream; the host is across the die
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "res_*"                # result stream
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m_axi_*"              # AXI4 read port; the HBM controller is adjacent
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ahb_*"                # AHB-Lite register port on clk_ahb
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_ahb_n"            # the fabric's HRESETn, released on a clk_ahb edge
modes = ["func"]
input_ns = [0.0, 0.90]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"                    # every port in scan shift, against the 10 ns tester clocks
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "block_interval_cycles"   # sustained workload: clock cycles per posting block fetched
value = "bench_workload_cycles / bench_workload_blocks"
max = 5.0

# outline fixed at RTL freeze: five slices at 46% utilization with four 12 um
# channels set the width (about 703.2 um), the 1.6:1 ratio sets the height
# (about 439.6 um), with two rows of rounding; the figure is the bounding box
[[goal]]
figure = "die_area_um2"
max = 309500
