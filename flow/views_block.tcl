set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
source $::env(FLOW_DIR)/views_common.tcl
read_corner $corner
read_functional_sdc

# INPUT SLEWS
# The slew that each data input gets from its driving cell, for the model.
set file [open $out/slews_$corner.txt w]
foreach port [names [all_inputs -no_clocks]] {
    set slews {}
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend slews [get_property [get_ports $port] $property]
    }
    puts $file "$port $slews"
}
close $file

# BLOCK FIGURES
# Without OCV derates and uncertainty, as in the model.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set file [open $out/block_$corner.txt w]
puts $file [join [port_figures $port_clocks] \n]
close $file

# HARNESS
# A top that holds only the model, port for port, with the same drivers and loads, for
# the check that reads the model.
set buses {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    set name [$term getName]
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict lappend buses $name [list [string tolower [$term getIoType]] $index]
}
# The corners run side by side and each writes the same harness, so it is written
# under the corner's name and renamed into place, to avoid a check reading half a file.
set file [open $out/harness_$corner.v.part w]
puts $file "module hmb_engine_harness ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
    set direction [lindex $bits 0 0]
    set indices [lsearch -all -inline -not -exact [lmap bit $bits { lindex $bit 1 }] ""]
    if {[llength $indices]} {
        set indices [lsort -integer $indices]
        puts $file "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    } else {
        puts $file "  $direction $name;"
    }
}
set connections [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }]
puts $file "  hmb_engine u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
file rename -force $out/harness_$corner.v.part $out/harness.v

set file [open $out/harness_$corner.sdc w]
foreach clock [all_clocks] {
    set sources [names [get_property $clock sources]]
    puts $file "create_clock -name [get_name $clock] -period [get_property $clock period] \[get_ports {$sources}\]"
}
# With ideal clocks OpenSTA takes the model's clock tree delay off every arc.
puts $file "set_propagated_clock \[all_clocks\]"
puts $file [join $harness \n]
close $file
