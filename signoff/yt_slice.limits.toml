# Yellowtail-SDE scoring slice, the hardened partition instantiated eight times in the engine
kind = "block"
kit = "asap7"
cells = 52000                 # ceiling: twice the slice's planned 26,000 cells

[limits]
ir_drop_pct = 1.0             # the slice's share of the 3% per rail; the engine's grid takes 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0   # two-port 128x64 accumulator banks and posting buffers
macro_mw.fakeram_256x64 = 4.0       # 256x64 block-descriptor table

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8888            # 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0              # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

# outline fixed at RTL freeze: the slice core sized for 46% utilization
[[goal]]
figure = "die_area_um2"
max = 23950
