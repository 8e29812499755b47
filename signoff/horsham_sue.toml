include = ["signoff/horsham_sue.limits.toml", "signoff/horsham_sue.common.toml"]
design = "design.json"

# CORE PERIOD
# The core period that the constraints take, as in the design file.
[vars]
core_period = "7.512"

# FILES
[files]
synth = "build/synth/horsham_sue.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# POWER
[power]
workload = "case=workload"
