# The kit has one extraction model. Sign-off loads the slow corner with 12%
# more capacitance and the fast one with 12% less, so each corner gets a
# copy of the SPEF whose capacitance unit says so.
proc read_routed_parasitics {prefix} {
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    write_spef $prefix.spef
    set spef [open $prefix.spef]
    set nominal [read $spef]
    close $spef
    dict for {corner scale} $::corner_capacitance {
        set spef [open ${prefix}_$corner.spef w]
        puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $spef
        if {$corner in {slow fast}} {
            read_spef -corner $corner ${prefix}_$corner.spef
        }
    }
}
