source flow/config.tcl
source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/final.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(FLOW_BUILD)/final_slow.spef
read_spef -corner fast $::env(FLOW_BUILD)/final_fast.spef

# NET SLACK
# The worst setup slack at the driver of every net that the change routed.
set block [ord::get_db_block]
set names [open $::env(METAL_BUILD)/touched_nets.txt]
set table [open $::env(METAL_BUILD)/net_slack.txt w]
foreach name [split [string trim [read $names]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "Metal slack: no net $name"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < 1e20} {
        puts $table "$name [format %.4f $value]"
    }
}
close $names
close $table
