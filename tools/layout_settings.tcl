# Repair keeps the synthesized logic and pin order, which keeps the placed
# netlist quick to prove against the RTL.
set_opt_config -keep_logic 1
