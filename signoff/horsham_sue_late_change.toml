name = "horsham_sue-late_change"
include = ["signoff/horsham_sue.limits.toml", "signoff/horsham_sue.common.toml"]
design = "designs/late_change.json"

# CORE PERIOD
# The core period that the constraints take, as in the design file.
[vars]
core_period = "7.512"

# FILES
# The revision is a metal-only ECO on the signed-off base layout.
[files]
synth = "build/eco/synth/horsham_sue.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# FROZEN
# The revision is a metal-only change on the signed-off base layout: the same
# cells in the same places, fill included. The new logic and flops are spare
# cells of the base, already on clock leaves and in the scan chains.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 300

# POWER
[power]
workload = "case=workload"
