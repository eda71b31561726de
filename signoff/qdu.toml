include = ["signoff/qdu.limits.toml", "signoff/qdu.common.toml"]
design = "design.json"

[files]
synth = "build/qdu/synth/qdu.v"
def = "build/qdu/6_final.def"
gds = "build/qdu/6_final.gds"
