name = "horsham_sue-late_change_cells"
include = ["signoff/horsham_sue.limits.toml", "signoff/horsham_sue.common.toml"]
design = "designs/late_change.json"

# CORE PERIOD
# The core period that the constraints take, as in the design file.
[vars]
core_period = "7.512"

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
except = ["u_register_file.cfg_shift*", "u_register_file.threshold_less_one*", "u_register_file.threshold_zero*",
          "u_solver_core.g_lane*.u_lane.loose_bound*", "u_solver_core.g_lane*.u_lane.threshold_set*",
          "u_solver_core.g_lane*.u_lane.shift_set*", "u_solver_core.g_lane*.u_lane.step_under*",
          "u_solver_core.g_lane*.u_lane.step_over*", "u_solver_core.g_lane*.u_lane.fit_*",
          "u_solver_core.g_lane*.u_lane.sweep_loose*"]
reason = "the late change adds, under the solver control register's clock gate, the three SHIFT flops and the prepared T - 1 and T = 0, and in the lane the copied bound and tests, the registered candidate tests with their clamp flags, and the second sweep flag"

[[goal]]
figure = "cells_moved"
max = 300

# POWER
[power]
workload = "case=workload"
