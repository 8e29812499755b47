# CONSTRAINTS
set ::sdc_scan_free 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# The platform's via resistances are a tenth of the kit's, which sign-off
# extracts with, so the kit's values are put back.
foreach {via ohms} $via_resistance {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}
set_dont_use $dont_use_cells

# TOOL SETTINGS
# Settings that only the router in use understands come from tools/.
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
}
