# CORNERS
define_corners slow fast
foreach {corner suffix ram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $lib_dir/sg13g2_stdcell_$suffix.lib
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/${master}_$ram_suffix.lib
    }
}
