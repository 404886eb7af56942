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
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the interface ignores the two byte-address bits"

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
from = ["u_seq.corrected_total", "u_seq.uncorrected_total", "u_seq.run_cycles", "u_seq.saturated_total"]
to = ["u_regs.corrected", "u_regs.uncorrected", "u_regs.cycles", "u_regs.saturated"]
reason = "counters hold from done until the next start; pclk copies them once the synchronized acknowledge arrives, and the next start waits for the handshake to end"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan enable is held low in functional operation and changes only in test"

# POWER
# The chip feeds the block from bumps on a 25 um checkerboard, VDD and VSS alternating. Each
# 16 um pad covers two M9 straps of its rail, and their centrelines at the bump's height are
# the feed points (the physical design notes, Feed points).
[power]
# Written by scripts/feed_points.py from the M9 straps of the final DEF (make feed-points).
sources.VDD = [
  ["M9", 16.16, 19.24], ["M9", 24.16, 19.24], ["M9", 16.16, 69.24], ["M9", 24.16, 69.24],
  ["M9", 16.16, 119.24], ["M9", 24.16, 119.24], ["M9", 16.16, 169.24], ["M9", 24.16, 169.24],
  ["M9", 16.16, 219.24], ["M9", 24.16, 219.24], ["M9", 16.16, 269.24], ["M9", 24.16, 269.24],
  ["M9", 16.16, 319.24], ["M9", 24.16, 319.24], ["M9", 16.16, 369.24], ["M9", 24.16, 369.24],
  ["M9", 16.16, 419.24], ["M9", 24.16, 419.24], ["M9", 40.16, 44.24], ["M9", 48.16, 44.24],
  ["M9", 40.16, 94.24], ["M9", 48.16, 94.24], ["M9", 40.16, 144.24], ["M9", 48.16, 144.24],
  ["M9", 40.16, 194.24], ["M9", 48.16, 194.24], ["M9", 40.16, 244.24], ["M9", 48.16, 244.24],
  ["M9", 40.16, 294.24], ["M9", 48.16, 294.24], ["M9", 40.16, 344.24], ["M9", 48.16, 344.24],
  ["M9", 40.16, 394.24], ["M9", 48.16, 394.24], ["M9", 64.16, 19.24], ["M9", 72.16, 19.24],
  ["M9", 64.16, 69.24], ["M9", 72.16, 69.24], ["M9", 64.16, 119.24], ["M9", 72.16, 119.24],
  ["M9", 64.16, 169.24], ["M9", 72.16, 169.24], ["M9", 64.16, 219.24], ["M9", 72.16, 219.24],
  ["M9", 64.16, 269.24], ["M9", 72.16, 269.24], ["M9", 64.16, 319.24], ["M9", 72.16, 319.24],
  ["M9", 64.16, 369.24], ["M9", 72.16, 369.24], ["M9", 64.16, 419.24], ["M9", 72.16, 419.24],
  ["M9", 88.16, 44.24], ["M9", 96.16, 44.24], ["M9", 88.16, 94.24], ["M9", 96.16, 94.24],
  ["M9", 88.16, 144.24], ["M9", 96.16, 144.24], ["M9", 88.16, 194.24], ["M9", 96.16, 194.24],
  ["M9", 88.16, 244.24], ["M9", 96.16, 244.24], ["M9", 88.16, 294.24], ["M9", 96.16, 294.24],
  ["M9", 88.16, 344.24], ["M9", 96.16, 344.24], ["M9", 88.16, 394.24], ["M9", 96.16, 394.24],
  ["M9", 112.16, 19.24], ["M9", 120.16, 19.24], ["M9", 112.16, 69.24], ["M9", 120.16, 69.24],
  ["M9", 112.16, 119.24], ["M9", 120.16, 119.24], ["M9", 112.16, 169.24], ["M9", 120.16, 169.24],
  ["M9", 112.16, 219.24], ["M9", 120.16, 219.24], ["M9", 112.16, 269.24], ["M9", 120.16, 269.24],
  ["M9", 112.16, 319.24], ["M9", 120.16, 319.24], ["M9", 112.16, 369.24], ["M9", 120.16, 369.24],
  ["M9", 112.16, 419.24], ["M9", 120.16, 419.24], ["M9", 144.16, 44.24], ["M9", 144.16, 94.24],
  ["M9", 144.16, 144.24], ["M9", 144.16, 194.24], ["M9", 144.16, 244.24], ["M9", 144.16, 294.24],
  ["M9", 144.16, 344.24], ["M9", 144.16, 394.24], ["M9", 168.16, 19.24], ["M9", 176.16, 19.24],
  ["M9", 168.16, 69.24], ["M9", 176.16, 69.24], ["M9", 168.16, 119.24], ["M9", 176.16, 119.24],
  ["M9", 168.16, 169.24], ["M9", 176.16, 169.24], ["M9", 168.16, 219.24], ["M9", 176.16, 219.24],
  ["M9", 168.16, 269.24], ["M9", 176.16, 269.24], ["M9", 168.16, 319.24], ["M9", 176.16, 319.24],
  ["M9", 168.16, 369.24], ["M9", 176.16, 369.24], ["M9", 168.16, 419.24], ["M9", 176.16, 419.24],
  ["M9", 192.16, 44.24], ["M9", 200.16, 44.24], ["M9", 192.16, 94.24], ["M9", 200.16, 94.24],
  ["M9", 192.16, 144.24], ["M9", 200.16, 144.24], ["M9", 192.16, 194.24], ["M9", 200.16, 194.24],
  ["M9", 192.16, 244.24], ["M9", 200.16, 244.24], ["M9", 192.16, 294.24], ["M9", 200.16, 294.24],
  ["M9", 192.16, 344.24], ["M9", 200.16, 344.24], ["M9", 192.16, 394.24], ["M9", 200.16, 394.24],
  ["M9", 216.16, 19.24], ["M9", 224.16, 19.24], ["M9", 216.16, 69.24], ["M9", 224.16, 69.24],
  ["M9", 216.16, 119.24], ["M9", 224.16, 119.24], ["M9", 216.16, 169.24], ["M9", 224.16, 169.24],
  ["M9", 216.16, 219.24], ["M9", 224.16, 219.24], ["M9", 216.16, 269.24], ["M9", 224.16, 269.24],
  ["M9", 216.16, 319.24], ["M9", 224.16, 319.24], ["M9", 216.16, 369.24], ["M9", 224.16, 369.24],
  ["M9", 216.16, 419.24], ["M9", 224.16, 419.24], ["M9", 240.16, 44.24], ["M9", 248.16, 44.24],
  ["M9", 240.16, 94.24], ["M9", 248.16, 94.24], ["M9", 240.16, 144.24], ["M9", 248.16, 144.24],
  ["M9", 240.16, 194.24], ["M9", 248.16, 194.24], ["M9", 240.16, 244.24], ["M9", 248.16, 244.24],
  ["M9", 240.16, 294.24], ["M9", 248.16, 294.24], ["M9", 240.16, 344.24], ["M9", 248.16, 344.24],
  ["M9", 240.16, 394.24], ["M9", 248.16, 394.24], ["M9", 264.16, 19.24], ["M9", 272.16, 19.24],
  ["M9", 264.16, 69.24], ["M9", 272.16, 69.24], ["M9", 264.16, 119.24], ["M9", 272.16, 119.24],
  ["M9", 264.16, 169.24], ["M9", 272.16, 169.24], ["M9", 264.16, 219.24], ["M9", 272.16, 219.24],
  ["M9", 264.16, 269.24], ["M9", 272.16, 269.24], ["M9", 264.16, 319.24], ["M9", 272.16, 319.24],
  ["M9", 264.16, 369.24], ["M9", 272.16, 369.24], ["M9", 264.16, 419.24], ["M9", 272.16, 419.24],
  ["M9", 288.16, 44.24], ["M9", 296.16, 44.24], ["M9", 288.16, 94.24], ["M9", 296.16, 94.24],
  ["M9", 288.16, 144.24], ["M9", 296.16, 144.24], ["M9", 288.16, 194.24], ["M9", 296.16, 194.24],
  ["M9", 288.16, 244.24], ["M9", 296.16, 244.24], ["M9", 288.16, 294.24], ["M9", 296.16, 294.24],
  ["M9", 288.16, 344.24], ["M9", 296.16, 344.24], ["M9", 288.16, 394.24], ["M9", 296.16, 394.24],
  ["M9", 312.16, 19.24], ["M9", 320.16, 19.24], ["M9", 312.16, 69.24], ["M9", 320.16, 69.24],
  ["M9", 312.16, 119.24], ["M9", 320.16, 119.24], ["M9", 312.16, 169.24], ["M9", 320.16, 169.24],
  ["M9", 312.16, 219.24], ["M9", 320.16, 219.24], ["M9", 312.16, 269.24], ["M9", 320.16, 269.24],
  ["M9", 312.16, 319.24], ["M9", 320.16, 319.24], ["M9", 312.16, 369.24], ["M9", 320.16, 369.24],
  ["M9", 312.16, 419.24], ["M9", 320.16, 419.24], ["M9", 344.16, 44.24], ["M9", 344.16, 94.24],
  ["M9", 344.16, 144.24], ["M9", 344.16, 194.24], ["M9", 344.16, 244.24], ["M9", 344.16, 294.24],
  ["M9", 344.16, 344.24], ["M9", 344.16, 394.24], ["M9", 368.16, 19.24], ["M9", 376.16, 19.24],
  ["M9", 368.16, 69.24], ["M9", 376.16, 69.24], ["M9", 368.16, 119.24], ["M9", 376.16, 119.24],
  ["M9", 368.16, 169.24], ["M9", 376.16, 169.24], ["M9", 368.16, 219.24], ["M9", 376.16, 219.24],
  ["M9", 368.16, 269.24], ["M9", 376.16, 269.24], ["M9", 368.16, 319.24], ["M9", 376.16, 319.24],
  ["M9", 368.16, 369.24], ["M9", 376.16, 369.24], ["M9", 368.16, 419.24], ["M9", 376.16, 419.24],
  ["M9", 392.16, 44.24], ["M9", 400.16, 44.24], ["M9", 392.16, 94.24], ["M9", 400.16, 94.24],
  ["M9", 392.16, 144.24], ["M9", 400.16, 144.24], ["M9", 392.16, 194.24], ["M9", 400.16, 194.24],
  ["M9", 392.16, 244.24], ["M9", 400.16, 244.24], ["M9", 392.16, 294.24], ["M9", 400.16, 294.24],
  ["M9", 392.16, 344.24], ["M9", 400.16, 344.24], ["M9", 392.16, 394.24], ["M9", 400.16, 394.24],
  ["M9", 416.16, 19.24], ["M9", 424.16, 19.24], ["M9", 416.16, 69.24], ["M9", 424.16, 69.24],
  ["M9", 416.16, 119.24], ["M9", 424.16, 119.24], ["M9", 416.16, 169.24], ["M9", 424.16, 169.24],
  ["M9", 416.16, 219.24], ["M9", 424.16, 219.24], ["M9", 416.16, 269.24], ["M9", 424.16, 269.24],
  ["M9", 416.16, 319.24], ["M9", 424.16, 319.24], ["M9", 416.16, 369.24], ["M9", 424.16, 369.24],
  ["M9", 416.16, 419.24], ["M9", 424.16, 419.24]
]
sources.VSS = [
  ["M9", 12.16, 44.24], ["M9", 20.16, 44.24], ["M9", 12.16, 94.24], ["M9", 20.16, 94.24],
  ["M9", 12.16, 144.24], ["M9", 20.16, 144.24], ["M9", 12.16, 194.24], ["M9", 20.16, 194.24],
  ["M9", 12.16, 244.24], ["M9", 20.16, 244.24], ["M9", 12.16, 294.24], ["M9", 20.16, 294.24],
  ["M9", 12.16, 344.24], ["M9", 20.16, 344.24], ["M9", 12.16, 394.24], ["M9", 20.16, 394.24],
  ["M9", 44.16, 19.24], ["M9", 44.16, 69.24], ["M9", 44.16, 119.24], ["M9", 44.16, 169.24],
  ["M9", 44.16, 219.24], ["M9", 44.16, 269.24], ["M9", 44.16, 319.24], ["M9", 44.16, 369.24],
  ["M9", 44.16, 419.24], ["M9", 68.16, 44.24], ["M9", 76.16, 44.24], ["M9", 68.16, 94.24],
  ["M9", 76.16, 94.24], ["M9", 68.16, 144.24], ["M9", 76.16, 144.24], ["M9", 68.16, 194.24],
  ["M9", 76.16, 194.24], ["M9", 68.16, 244.24], ["M9", 76.16, 244.24], ["M9", 68.16, 294.24],
  ["M9", 76.16, 294.24], ["M9", 68.16, 344.24], ["M9", 76.16, 344.24], ["M9", 68.16, 394.24],
  ["M9", 76.16, 394.24], ["M9", 92.16, 19.24], ["M9", 100.16, 19.24], ["M9", 92.16, 69.24],
  ["M9", 100.16, 69.24], ["M9", 92.16, 119.24], ["M9", 100.16, 119.24], ["M9", 92.16, 169.24],
  ["M9", 100.16, 169.24], ["M9", 92.16, 219.24], ["M9", 100.16, 219.24], ["M9", 92.16, 269.24],
  ["M9", 100.16, 269.24], ["M9", 92.16, 319.24], ["M9", 100.16, 319.24], ["M9", 92.16, 369.24],
  ["M9", 100.16, 369.24], ["M9", 92.16, 419.24], ["M9", 100.16, 419.24], ["M9", 116.16, 44.24],
  ["M9", 124.16, 44.24], ["M9", 116.16, 94.24], ["M9", 124.16, 94.24], ["M9", 116.16, 144.24],
  ["M9", 124.16, 144.24], ["M9", 116.16, 194.24], ["M9", 124.16, 194.24], ["M9", 116.16, 244.24],
  ["M9", 124.16, 244.24], ["M9", 116.16, 294.24], ["M9", 124.16, 294.24], ["M9", 116.16, 344.24],
  ["M9", 124.16, 344.24], ["M9", 116.16, 394.24], ["M9", 124.16, 394.24], ["M9", 140.16, 19.24],
  ["M9", 148.16, 19.24], ["M9", 140.16, 69.24], ["M9", 148.16, 69.24], ["M9", 140.16, 119.24],
  ["M9", 148.16, 119.24], ["M9", 140.16, 169.24], ["M9", 148.16, 169.24], ["M9", 140.16, 219.24],
  ["M9", 148.16, 219.24], ["M9", 140.16, 269.24], ["M9", 148.16, 269.24], ["M9", 140.16, 319.24],
  ["M9", 148.16, 319.24], ["M9", 140.16, 369.24], ["M9", 148.16, 369.24], ["M9", 140.16, 419.24],
  ["M9", 148.16, 419.24], ["M9", 164.16, 44.24], ["M9", 172.16, 44.24], ["M9", 164.16, 94.24],
  ["M9", 172.16, 94.24], ["M9", 164.16, 144.24], ["M9", 172.16, 144.24], ["M9", 164.16, 194.24],
  ["M9", 172.16, 194.24], ["M9", 164.16, 244.24], ["M9", 172.16, 244.24], ["M9", 164.16, 294.24],
  ["M9", 172.16, 294.24], ["M9", 164.16, 344.24], ["M9", 172.16, 344.24], ["M9", 164.16, 394.24],
  ["M9", 172.16, 394.24], ["M9", 188.16, 19.24], ["M9", 196.16, 19.24], ["M9", 188.16, 69.24],
  ["M9", 196.16, 69.24], ["M9", 188.16, 119.24], ["M9", 196.16, 119.24], ["M9", 188.16, 169.24],
  ["M9", 196.16, 169.24], ["M9", 188.16, 219.24], ["M9", 196.16, 219.24], ["M9", 188.16, 269.24],
  ["M9", 196.16, 269.24], ["M9", 188.16, 319.24], ["M9", 196.16, 319.24], ["M9", 188.16, 369.24],
  ["M9", 196.16, 369.24], ["M9", 188.16, 419.24], ["M9", 196.16, 419.24], ["M9", 212.16, 44.24],
  ["M9", 220.16, 44.24], ["M9", 212.16, 94.24], ["M9", 220.16, 94.24], ["M9", 212.16, 144.24],
  ["M9", 220.16, 144.24], ["M9", 212.16, 194.24], ["M9", 220.16, 194.24], ["M9", 212.16, 244.24],
  ["M9", 220.16, 244.24], ["M9", 212.16, 294.24], ["M9", 220.16, 294.24], ["M9", 212.16, 344.24],
  ["M9", 220.16, 344.24], ["M9", 212.16, 394.24], ["M9", 220.16, 394.24], ["M9", 244.16, 19.24],
  ["M9", 244.16, 69.24], ["M9", 244.16, 119.24], ["M9", 244.16, 169.24], ["M9", 244.16, 219.24],
  ["M9", 244.16, 269.24], ["M9", 244.16, 319.24], ["M9", 244.16, 369.24], ["M9", 244.16, 419.24],
  ["M9", 268.16, 44.24], ["M9", 276.16, 44.24], ["M9", 268.16, 94.24], ["M9", 276.16, 94.24],
  ["M9", 268.16, 144.24], ["M9", 276.16, 144.24], ["M9", 268.16, 194.24], ["M9", 276.16, 194.24],
  ["M9", 268.16, 244.24], ["M9", 276.16, 244.24], ["M9", 268.16, 294.24], ["M9", 276.16, 294.24],
  ["M9", 268.16, 344.24], ["M9", 276.16, 344.24], ["M9", 268.16, 394.24], ["M9", 276.16, 394.24],
  ["M9", 292.16, 19.24], ["M9", 300.16, 19.24], ["M9", 292.16, 69.24], ["M9", 300.16, 69.24],
  ["M9", 292.16, 119.24], ["M9", 300.16, 119.24], ["M9", 292.16, 169.24], ["M9", 300.16, 169.24],
  ["M9", 292.16, 219.24], ["M9", 300.16, 219.24], ["M9", 292.16, 269.24], ["M9", 300.16, 269.24],
  ["M9", 292.16, 319.24], ["M9", 300.16, 319.24], ["M9", 292.16, 369.24], ["M9", 300.16, 369.24],
  ["M9", 292.16, 419.24], ["M9", 300.16, 419.24], ["M9", 316.16, 44.24], ["M9", 324.16, 44.24],
  ["M9", 316.16, 94.24], ["M9", 324.16, 94.24], ["M9", 316.16, 144.24], ["M9", 324.16, 144.24],
  ["M9", 316.16, 194.24], ["M9", 324.16, 194.24], ["M9", 316.16, 244.24], ["M9", 324.16, 244.24],
  ["M9", 316.16, 294.24], ["M9", 324.16, 294.24], ["M9", 316.16, 344.24], ["M9", 324.16, 344.24],
  ["M9", 316.16, 394.24], ["M9", 324.16, 394.24], ["M9", 340.16, 19.24], ["M9", 348.16, 19.24],
  ["M9", 340.16, 69.24], ["M9", 348.16, 69.24], ["M9", 340.16, 119.24], ["M9", 348.16, 119.24],
  ["M9", 340.16, 169.24], ["M9", 348.16, 169.24], ["M9", 340.16, 219.24], ["M9", 348.16, 219.24],
  ["M9", 340.16, 269.24], ["M9", 348.16, 269.24], ["M9", 340.16, 319.24], ["M9", 348.16, 319.24],
  ["M9", 340.16, 369.24], ["M9", 348.16, 369.24], ["M9", 340.16, 419.24], ["M9", 348.16, 419.24],
  ["M9", 364.16, 44.24], ["M9", 372.16, 44.24], ["M9", 364.16, 94.24], ["M9", 372.16, 94.24],
  ["M9", 364.16, 144.24], ["M9", 372.16, 144.24], ["M9", 364.16, 194.24], ["M9", 372.16, 194.24],
  ["M9", 364.16, 244.24], ["M9", 372.16, 244.24], ["M9", 364.16, 294.24], ["M9", 372.16, 294.24],
  ["M9", 364.16, 344.24], ["M9", 372.16, 344.24], ["M9", 364.16, 394.24], ["M9", 372.16, 394.24],
  ["M9", 388.16, 19.24], ["M9", 396.16, 19.24], ["M9", 388.16, 69.24], ["M9", 396.16, 69.24],
  ["M9", 388.16, 119.24], ["M9", 396.16, 119.24], ["M9", 388.16, 169.24], ["M9", 396.16, 169.24],
  ["M9", 388.16, 219.24], ["M9", 396.16, 219.24], ["M9", 388.16, 269.24], ["M9", 396.16, 269.24],
  ["M9", 388.16, 319.24], ["M9", 396.16, 319.24], ["M9", 388.16, 369.24], ["M9", 396.16, 369.24],
  ["M9", 388.16, 419.24], ["M9", 396.16, 419.24], ["M9", 412.16, 44.24], ["M9", 420.16, 44.24],
  ["M9", 412.16, 94.24], ["M9", 420.16, 94.24], ["M9", 412.16, 144.24], ["M9", 420.16, 144.24],
  ["M9", 412.16, 194.24], ["M9", 420.16, 194.24], ["M9", 412.16, 244.24], ["M9", 420.16, 244.24],
  ["M9", 412.16, 294.24], ["M9", 420.16, 294.24], ["M9", 412.16, 344.24], ["M9", 420.16, 344.24],
  ["M9", 412.16, 394.24], ["M9", 420.16, 394.24]
]
