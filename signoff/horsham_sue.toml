include = ["signoff/horsham_sue.limits.toml", "signoff/horsham_sue.common.toml"]
design = "design.json"

# FILES
[files]
synth = "build/synth/horsham_sue.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# POWER
[power]
workload = "case=workload"
