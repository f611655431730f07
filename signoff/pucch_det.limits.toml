# PUCCH format 0 detector, flat block on ASAP7: the specification's limits

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3.0

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# south edge: sample input and result output, on core_clk
[[timing.port]]
name = ["smp_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# north edge: register port on cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# scan and reset pins in every mode, and every pin in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power counted in the static drop
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 1.0

# eight 256x128 grid SRAMs and two 128x64 allocation tables
[[goal]]
figure = "macro_area_um2"
min = 11790.0

# sustained rate at the chosen four array multipliers (NUM_MULT = 4, set from the
# first cell count): one two-symbol RB every 256 cycles, in every run that measures it
[[goal]]
figure = "bench_max_rb_interval_cycles"
max = 256

# last resource element of a slot to its last decision word, worst slot of any run:
# 6,000 cycles at eight multipliers, scaled to 12,000 at four
[[goal]]
figure = "bench_max_slot_latency_cycles"
max = 12000

# outline fixed at RTL freeze from 53% starting utilization:
# die 308.880 x 207.360 um (core 304.560 x 203.040 um)
[[goal]]
figure = "die_area_um2"
max = 64050.0
