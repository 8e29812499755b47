include = ["signoff/horsham_sue_143.limits.toml", "signoff/horsham_sue.common.toml"]
design = "designs/g143.json"

# CORE PERIOD
# The core period that the constraints take, as in the design file.
[vars]
core_period = "6.975"

# FILES
# The 143 MHz grade: the base's function on the base's outline, synthesized
# and laid out for the shorter core period in a build folder of its own.
[files]
synth = "build/g143/synth/horsham_sue.v"
def = "build/g143/flow/final.def"
gds = "build/g143/flow/final.gds"

# POWER
# The workload at the grade's period.
[power]
workload = "case=workload,period_ns=6.975"
