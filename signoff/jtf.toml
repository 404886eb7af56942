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
