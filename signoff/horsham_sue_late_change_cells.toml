name = "horsham_sue-late_change_cells"
include = ["signoff/horsham_sue.limits.toml", "signoff/horsham_sue.common.toml"]
design = "designs/late_change.json"

# FILES
# The late change in its functional form: the patch as new cells placed
# beside their neighbours on the signed-off base layout, with the base flow's
# routed timing repair and finish stages. The spares stay unused.
[files]
synth = "build/eco/synth/horsham_sue.v"
def = "build/eco/functional/flow/final.def"
gds = "build/eco/functional/flow/final.gds"

# FROZEN
# The ports, pins, outline and clock tree of the signed-off base layout stay.
# The macros and pass-through flops keep their places too, which the
# project's own place check reads. The new registers join existing clock
# leaves.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_register_file.cfg_shift*", "u_solver_core.g_lane*.u_lane.step_loose*", "u_solver_core.g_lane*.u_lane.sweep_loose*",
          "u_solver_core.g_lane*.u_lane.loose_limit*", "u_solver_core.g_lane*.u_lane.shift_set*"]
reason = "the late change adds three SHIFT flops under the solver control register's clock gate, and in the lane two flag flops and the copies of the shifted threshold and the SHIFT test"

[[goal]]
figure = "cells_moved"
max = 300
