kind = "block"
kit = "asap7"
cells = 170000                 # ceiling, twice the planned 85,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 5.0   # every bank counted as active

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# PORTS

[[timing.port]]
name = ["tie_valid", "tie_data"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["ftie_valid", "ftie_data", "win_valid", "win_data"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr", "irq"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# GOALS

[[goal]]
figure = "bench_filter_rate"
min = 1980

[[goal]]
figure = "bench_latency_cycles"
max = 22

# OUTLINE, FIXED AT RTL FREEZE
# A square die of 438.48 um (core 434.16 um), from 63.1% starting utilization of the first full netlist.

[[goal]]
figure = "die_width_um"
min = 438.47
max = 438.49

[[goal]]
figure = "die_height_um"
min = 438.47
max = 438.49

[[goal]]
figure = "die_area_um2"
min = 192264
max = 192266
