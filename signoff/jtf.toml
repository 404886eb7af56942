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

# The tester takes 40% of the period at the chain ports in both modes, and at every clocked
# port in shift.
[[timing.port]]
name = ["scan_in"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out"]
output_pct = [0, 40]

[[timing.port]]
name = ["tie_valid", "tie_data", "ftie_ready", "win_ready", "paddr", "psel", "penable", "pwrite",
        "pwdata"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["tie_ready", "ftie_valid", "ftie_data", "win_valid", "win_data", "prdata", "pready",
        "pslverr", "irq"]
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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own clock, whose output is then used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.ack"]
reason = "four-phase start and done handshake between pclk and clk; request and acknowledge are levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.rst", "u_regs.u_presetn_sync.q"]
reason = "each domain sees the other's reset state as a synchronized level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.capture", "u_regs.filter", "u_regs.warmup", "u_regs.window", "u_regs.hp_b0",
        "u_regs.hp_c1", "u_regs.hp_c2", "u_regs.lp_b0", "u_regs.lp_b1", "u_regs.lp_b2",
        "u_regs.lp_c1", "u_regs.lp_c2", "u_regs.lp_shift", "u_regs.inj0_enable", "u_regs.inj0_word",
        "u_regs.inj0_mask", "u_regs.inj1_enable", "u_regs.inj1_word", "u_regs.inj1_mask"]
to = ["u_regs.cfg"]
reason = "configuration cannot be written while the request is up; the clk shadow copy loads once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_seq.corrected_total", "u_seq.uncorrected_total", "u_seq.run_cycles"]
to = ["u_regs.corrected", "u_regs.uncorrected", "u_regs.cycles"]
reason = "counters hold from done until the next start; pclk copies them once the synchronized acknowledge arrives, and the next start waits for the handshake to end"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan enable is held low in functional operation and changes only in test"
