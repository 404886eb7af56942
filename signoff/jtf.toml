include = ["signoff/jtf.limits.toml", "signoff/jtf_common.toml"]
design = "design.json"

[files]
synth = "build/jtf/synth/jtf.v"
def = "build/jtf/final/jtf.def"
gds = "build/jtf/final/jtf.gds"

# BENCH RUN OF VERSION 2
# The locked design list names the eleven runs of version 1, so the saturation run of the
# same bench is listed here.
[[extra_bench]]
top = "jtf_tb"
files = ["tb/jtf_tb_log_pkg.sv", "tb/jtf_tb_model_pkg.sv", "tb/jtf_tb.sv"]
plusargs = ["+test=saturation"]

# GOALS OF RELEASE 2.0
# The designed clock network's targets where sign-off has the figure. The layout of the folded
# RTL by release 1.1's scripts (run before-1) drew 234.22 mW in all, of which the clock
# network (tree buffers, gates and clock nets without sink pins, make clock-power) took
# 7.781 mW at TT; the total may be at most that less a quarter of the clock network's part.
[[goal]]
figure = "clock_latency_ns"
max = 0.480

[[goal]]
figure = "clock_skew_ns"
max = 0.035

[[goal]]
figure = "port_skew_ns"
max = 0.040

[[goal]]
figure = "power_mw"
max = 232.27

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.017

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005
