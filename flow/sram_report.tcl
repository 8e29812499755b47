# SRAM GROUPS
# Clock arrival at each group's SRAMs against the registers that write them
# and read them, with the worst slacks on both sides. Arrivals are the fast
# corner's early and the slow corner's late ones.
set group_rows [dict create]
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
    set clock [get_pins $name/A_CLK]
    set inputs [lsearch -all -inline -not -exact [get_pins $name/A_* -filter "direction == input"] $clock]
    set outputs [get_pins $name/A_DOUT*]
    dict lappend group_rows $group sram_fast [get_property $clock arrival_min_rise]
    dict lappend group_rows $group sram_slow [get_property $clock arrival_max_rise]
    foreach pin $inputs {
        dict lappend group_rows $group hold_in [get_property $pin slack_min]
        dict lappend group_rows $group setup_in [get_property $pin slack_max]
    }
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        dict lappend group_rows $group setup_out [get_property $pin slack_max]
        if {[regexp {^(.*)/[^/]+$} [get_full_name $pin] -> register] && [llength [set register_clock [get_pins -quiet $register/CLK]]]} {
            dict lappend group_rows $group reader_fast [get_property $register_clock arrival_min_rise]
            dict lappend group_rows $group reader_slow [get_property $register_clock arrival_max_rise]
        }
    }
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[string match */CLK [get_full_name $pin]]} {
            dict lappend group_rows $group writer_fast [get_property $pin arrival_min_rise]
            dict lappend group_rows $group writer_slow [get_property $pin arrival_max_rise]
        }
    }
}

proc column {rows key how} {
    set values [lsearch -all -inline -not -regexp [dict get $rows $key] {^$|INF|e\+}]
    if {![llength $values]} {
        error "SRAM report: no value for $key"
    }
    if {$how eq "mean"} {
        return [format %.3f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
    }
    format %.3f [tcl::mathfunc::$how {*}$values]
}

puts [format "%-12s %21s %21s %21s %8s %8s %8s" group "SRAM clock fast/slow" "writers fast/slow" "readers fast/slow" "hold in" "setup in" "setup out"]
dict for {group rows} $group_rows {
    puts [format "%-12s %10s %10s %10s %10s %10s %10s %8s %8s %8s" $group \
        [column $rows sram_fast max] [column $rows sram_slow max] \
        [column $rows writer_fast mean] [column $rows writer_slow mean] \
        [column $rows reader_fast mean] [column $rows reader_slow mean] \
        [column $rows hold_in min] [column $rows setup_in min] [column $rows setup_out min]]
}
