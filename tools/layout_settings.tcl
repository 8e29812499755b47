# Repair keeps the synthesized logic and pin order, which keeps the placed
# netlist quick to prove against the RTL.
set_opt_config -keep_logic 1

# A design that turns eco_hold_padding off has the timing ECO repair only the
# ends that miss the hold margin: the router otherwise pads ends that meet it
# narrowly as well.
set eco_repair_options {}
if {[info exists ::eco_hold_padding] && !$::eco_hold_padding} {
    lappend eco_repair_options -hold_missed_only
}

# A design that turns eco_setup_buffering off has the timing ECO repair setup
# by sizing alone.
if {[info exists ::eco_setup_buffering] && !$::eco_setup_buffering} {
    lappend eco_repair_options -skip_buffering
}
