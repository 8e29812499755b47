source flow/config.tcl
source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/final.odb

set block [ord::get_db_block]
set metal_build $::env(METAL_BUILD)
source $metal_build/metal_patch.tcl

# The database keeps the brackets of flattened names escaped.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# START STATE
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# CONNECTIONS
# The spares and their tie nets were kept from repair. The ones in use now
# become ordinary logic.
foreach connection $metal_connections {
    lassign $connection inst_name pin net_name
    set inst [$block findInst [db_name $inst_name]]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
}
foreach name $metal_nets {
    odb::dbNet_create $block [db_name $name]
}
foreach connection $metal_connections {
    lassign $connection inst_name pin net_name
    set inst [$block findInst [db_name $inst_name]]
    set net [$block findNet [db_name $net_name]]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "Metal ECO: no $inst_name or no $net_name"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# Only connections may change: every cell keeps its master and place.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] ||
        [dict get $start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [dict size $start] != [llength [$block getInsts]]} {
    error "Metal ECO: $changed cells changed"
}

# WIRES
# The changed nets lose their wires here and are routed again with every
# other wire held.
set touched [open $metal_build/touched_nets.txt w]
foreach name $metal_touched {
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "Metal ECO: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $touched [$net getName]
}
close $touched
puts "Metal ECO: [llength $metal_connections] pins connected again, [llength $metal_nets] new nets, [llength $metal_touched] nets to route"

write_def $metal_build/patched.def
