include = ["signoff/horsham_sue_l2.limits.toml", "signoff/horsham_sue.common.toml"]
design = "designs/l2.json"

# FILES
[files]
synth = "build/l2/synth/horsham_sue.v"
def = "build/l2/flow/final.def"
gds = "build/l2/flow/final.gds"

# POWER
[power]
workload = "case=workload,case_dir=l2"
