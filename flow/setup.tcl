# MACROS BY MASTER AND WRAPPER INDEX
# A macro is found by its master, and its number is the last index in the path of
# its wrapper (5 in u_data_banks.g_bank[5].u_data_ram.u_macro or in
# u_data_banks/u_data_ram_5/u_macro), so renamed levels do not matter.
proc ::wrapper_index {inst} {
    set path [split [string map {\\ ""} [$inst getName]] "/."]
    set numbers [regexp -all -inline {\d+} [join [lrange $path 0 end-1] /]]
    if {![llength $numbers]} {
        error "macro [$inst getName] has no numbered wrapper"
    }
    return [scan [lindex $numbers end] %d]
}

proc ::macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [::wrapper_index $inst] $inst]
        }
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

proc ::um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# UPPER METAL RC
# The platform leaves M8 and M9 without resistance, which stops the grid analysis
# (PSM-0021). These are the extraction rules' sheet values.
if {[llength [info commands set_layer_rc]]} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
