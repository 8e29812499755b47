# CONSTRAINTS
set ::sdc_scan_free 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# TOOL SETTINGS
# Settings that only the router in use understands come from tools/.
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
}
