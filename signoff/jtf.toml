include = ["signoff/jtf.limits.toml", "signoff/jtf_common.toml"]
design = "design.json"

[files]
synth = "build/jtf/synth/jtf.v"
def = "build/jtf/final/jtf.def"
gds = "build/jtf/final/jtf.gds"
