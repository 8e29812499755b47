include = ["signoff/horsham_sue_l2.limits.toml", "signoff/horsham_sue.common.toml"]
design = "designs/l2.json"

# CORE PERIOD
# The core period that the constraints take, as in the design file.
[vars]
core_period = "7.512"

# FILES
[files]
synth = "build/l2/synth/horsham_sue.v"
def = "build/l2/flow/final.def"
gds = "build/l2/flow/final.gds"

# POWER
[power]
workload = "case=workload,case_dir=l2"

# BENCH
# A bench takes twelve runs at most. The derivative's hazards (dual_retire,
# dual_reuse, order, stranded, close_in_flight) are among its twelve. Three
# cases that exercise nothing of the second lane, frame_drop, objects and
# partial_frames run here for coverage and mutants; no drawn mutant is caught
# by objects alone.
# Every case of tests/cases/l2 runs in make l2-bench-cases.
[[extra_bench]]
top = "horsham_sue_tb"
files = ["build/l2/src/tb/horsham_sue_tb.sv"]
plusargs = ["+case=smoke +case_dir=tests/cases/l2", "+case=edges +case_dir=tests/cases/l2",
            "+case=scrambled +case_dir=tests/cases/l2", "+case=frame_drop +case_dir=tests/cases/l2",
            "+case=objects +case_dir=tests/cases/l2", "+case=partial_frames +case_dir=tests/cases/l2"]
