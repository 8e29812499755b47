source flow/config.tcl
source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/final.odb

# MODE CONSTRAINTS
# Written out flat, so that the chip top needs none of the files that the
# block's constraints source. The input driving cell is left to the top, as
# in the timing models.
set mode $::env(MODE)
set ::clock_tree_built 1
set ::sdc_for_views 1
read_sdc constraints/$mode.sdc
write_sdc $::env(VIEWS)/horsham_sue_$mode.sdc
