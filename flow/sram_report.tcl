# SRAM GROUPS
# Clock arrival at each group's SRAMs against the registers that write them
# and read them, with the worst slacks on both sides. Arrivals are the fast
# corner's early and the slow corner's late ones.
array unset ::sram_values
set sram_groups {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp $line_buffer_pattern $name]} {
        set group "line buffer"
    } elseif {[string match $spectra_pattern $name]} {
        set group spectra
    } elseif {[string match $gram_pattern $name]} {
        set group Gram
    } elseif {[string match $objects_pattern $name]} {
        set group object
    } else {
        error "SRAM report: $name is in no group"
    }
    if {$group ni $sram_groups} {
        lappend sram_groups $group
    }
    set clock [get_pins $name/A_CLK]
    set inputs [lsearch -all -inline -not -exact [get_pins $name/A_* -filter "direction == input"] $clock]
    set outputs [get_pins $name/A_DOUT*]
    lappend ::sram_values($group,sram_fast) [get_property $clock arrival_min_rise]
    lappend ::sram_values($group,sram_slow) [get_property $clock arrival_max_rise]
    foreach pin $inputs {
        lappend ::sram_values($group,hold_in) [get_property $pin slack_min]
        lappend ::sram_values($group,setup_in) [get_property $pin slack_max]
    }
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        lappend ::sram_values($group,setup_out) [get_property $pin slack_max]
        if {[regexp {^(.*)/[^/]+$} [get_full_name $pin] -> register] && [llength [set register_clock [get_pins -quiet $register/CLK]]]} {
            lappend ::sram_values($group,reader_fast) [get_property $register_clock arrival_min_rise]
            lappend ::sram_values($group,reader_slow) [get_property $register_clock arrival_max_rise]
        }
    }
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[string match */CLK [get_full_name $pin]]} {
            lappend ::sram_values($group,writer_fast) [get_property $pin arrival_min_rise]
            lappend ::sram_values($group,writer_slow) [get_property $pin arrival_max_rise]
        }
    }
}

proc column {group key how} {
    set values [lsearch -all -inline -not -regexp $::sram_values($group,$key) {^$|INF|e\+}]
    if {![llength $values]} {
        error "SRAM report: no value for $key"
    }
    if {$how eq "mean"} {
        return [format %.3f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
    }
    format %.3f [tcl::mathfunc::$how {*}$values]
}

puts [format "%-12s %21s %21s %21s %8s %8s %8s" group "SRAM clock fast/slow" "writers fast/slow" "readers fast/slow" "hold in" "setup in" "setup out"]
foreach group $sram_groups {
    puts [format "%-12s %10s %10s %10s %10s %10s %10s %8s %8s %8s" $group \
        [column $group sram_fast max] [column $group sram_slow max] \
        [column $group writer_fast mean] [column $group writer_slow mean] \
        [column $group reader_fast mean] [column $group reader_slow mean] \
        [column $group hold_in min] [column $group setup_in min] [column $group setup_out min]]
}
