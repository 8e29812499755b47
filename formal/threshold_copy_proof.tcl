yosys -import

# REGISTER FILE AND CHECKER
set rtl $::env(REGISTER_RTL)
read_verilog -sv -lib $rtl/clock_gate.sv
read_slang $rtl/sync_2ff.sv $rtl/register_file.sv formal/threshold_copy_check.sv --top register_file
hierarchy -check -top register_file
procs

# PROOF
# Induction over the flops, which all load at every step because the SAT pass
# ignores clocks. The base case starts from reset, whose values for the three
# registers are consistent, and every step writes them from the same data.
async2sync
sat -tempinduct -seq 1 -set-at 1 rst_n 0 -ignore_unknown_cells -timeout 300 -prove u_threshold_copy_check.copies_match 1 -verify \
  -show cfg_threshold,threshold_less_one,threshold_zero
