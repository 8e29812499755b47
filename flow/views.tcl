source flow/config.tcl
set corner $::env(CORNER)
set views $::env(VIEWS)

# LIBRARIES
# One corner a session: with several loaded, the fast model would take the
# slow corner's clock-to-output times and hide hold misses at the chip top.
set suffixes {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $suffixes $corner] cell_suffix macro_suffix
read_liberty $lib_dir/sg13g2_stdcell_$cell_suffix.lib
foreach master $macro_masters {
    read_liberty $lib_dir/${master}_$macro_suffix.lib
}
read_db $::env(FLOW_BUILD)/final.odb

# CONSTRAINTS
# The function mode without the input driving cell, which the chip top
# gives its own drivers for and which the model would count into every
# input arc.
set ::clock_tree_built 1
set ::sdc_for_views 1
read_sdc $::env(SDC_FILE)
read_spef $::env(FLOW_BUILD)/final_$corner.spef

# VIEWS
write_timing_model -library_name horsham_sue_$corner $views/horsham_sue_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $views/horsham_sue.lef
}
