include = "signoff/jtf.limits.toml"
design = "design.json"

[files]
synth = "build/jtf/synth/jtf.v"
def = "build/jtf/final/jtf.def"
gds = "build/jtf/final/jtf.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/jtf_tb_log_pkg.sv", "tb/fakeram7_2048x39.sv"]

[[mode]]
name = "func"
sdc = ["constraints/jtf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jtf_shift.sdc"]

# PORT BUDGETS
# The edge-timing block abuts on the west and reads tie_ready into its own read enable. The
# memory controller sits farther east, so its ready inputs arrive as late as the east outputs
# are allowed to leave.
[[timing.port]]
name = ["tie_ready"]
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["ftie_ready", "win_ready"]
modes = ["func"]
input_ns = [0.0, 0.4]

# In shift the tester takes 40% of the 10 ns period at every clocked port.
[[timing.port]]
name = ["tie_valid", "tie_data", "ftie_ready", "win_ready", "paddr", "psel", "penable", "pwrite",
        "pwdata", "scan_in"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["tie_ready", "ftie_valid", "ftie_data", "win_valid", "win_data", "prdata", "pready",
        "pslverr", "irq", "scan_out"]
modes = ["shift"]
output_pct = [0, 40]

# DRIVERS AND LOADS
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "presetn", "tie_valid", "tie_data", "ftie_ready", "win_ready", "paddr", "psel",
        "penable", "pwrite", "pwdata", "scan_en", "scan_in"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["tie_ready"]
load_ff = 4

[[timing.port]]
name = ["ftie_valid", "ftie_data", "win_valid", "win_data"]
load_ff = 20

[[timing.port]]
name = ["prdata", "pready", "pslverr", "irq", "scan_out"]
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the chain ports stand in the RTL with scan_out tied low"
