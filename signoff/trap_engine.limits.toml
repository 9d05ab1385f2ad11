# Trapping engine: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0  # each line-buffer bank at full rate

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0                  # band engine abuts the south edge

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0                 # master across the die

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

# Outline at RTL freeze: standard cells and taps 10,133 um2 plus 20 banks 14,045 um2
# give a core of 44,774 um2 at 54% utilization, 259.2 x 172.8 um at 3:2, and a die of
# about 46,200 um2 with its margin. The bounds hold utilization within about 53.5% to 55%
# once the core snaps to rows and tracks.
[[goal]]
figure = "die_area_um2"
min = 45400
max = 46500

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"   # about 3:2 with the long side south
min = 1.45
max = 1.55
