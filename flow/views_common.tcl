proc names {objects} {
    lmap object $objects { get_full_name $object }
}

proc picoseconds {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# CORNER
# The SRAMs have one typical view, which is read at every corner.
proc read_corner {corner} {
    set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
    if {![dict exists $lists $corner]} {
        error "corner $corner is not one of [dict keys $lists]"
    }
    foreach lib [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
    read_db $::env(VIEWS_ODB)
    set spef [string map [list CORNER $corner] $::env(VIEWS_SPEF)]
    if {![file isfile $spef]} {
        error "cannot read parasitics $spef"
    }
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "cannot read the parasitic annotation report"
    }
    puts "views: $spef at $corner, $unannotated drivers unannotated"
}

# FUNCTIONAL CONSTRAINTS
# Port delays are recorded and left out, since the model ignores them and the figures
# put every port at its clock's edge. The clock ports get no driving cell, because
# the top drives them with its own tree. With slews given, each data input takes its
# slew from the list in place of its driving cell, and the outputs get no load.
# Drivers and loads are set where the SDC sets them, before the first timing update,
# because a load set later drops the net's parasitics.
proc read_functional_sdc {{slews {}}} {
    set ::port_clocks {}
    set ::port_slews $slews
    set ::harness {}
    foreach command {set_input_delay set_output_delay set_driving_cell set_load} {
        rename ::$command ::views_$command
    }
    proc ::set_input_delay {args} { record_port_delay {*}$args }
    proc ::set_output_delay {args} { record_port_delay {*}$args }
    proc ::set_driving_cell {args} {
        set clock_ports [names [all_inputs]]
        foreach port [names [all_inputs -no_clocks]] {
            set clock_ports [lsearch -all -inline -not -exact $clock_ports $port]
        }
        set ports [lmap port [names [lindex $args end]] {
            if {$port in $clock_ports} continue
            set port
        }]
        if {![llength $ports]} {
            return
        }
        if {![dict size $::port_slews]} {
            ::views_set_driving_cell {*}[lrange $args 0 end-1] [get_ports $ports]
            lappend ::harness "set_driving_cell [lrange $args 0 end-1] \[get_ports {$ports}\]"
            return
        }
        foreach port $ports {
            if {![dict exists $::port_slews $port]} {
                error "no slew for input $port"
            }
            lassign [dict get $::port_slews $port] max_rise max_fall min_rise min_fall
            ::set_input_transition -max -rise $max_rise [get_ports $port]
            ::set_input_transition -max -fall $max_fall [get_ports $port]
            ::set_input_transition -min -rise $min_rise [get_ports $port]
            ::set_input_transition -min -fall $min_fall [get_ports $port]
        }
    }
    proc ::set_load {args} {
        if {![dict size $::port_slews]} {
            ::views_set_load {*}$args
            lappend ::harness "set_load [lrange $args 0 end-1] \[get_ports {[names [lindex $args end]]}\]"
        }
    }
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_ROOT)/constraints/func.sdc
    foreach command {set_input_delay set_output_delay set_driving_cell set_load} {
        rename ::$command ""
        rename ::views_$command ::$command
    }
}

proc record_port_delay {args} {
    set index [lsearch -exact $args -clock]
    if {$index < 0} {
        error "a port delay without -clock: $args"
    }
    foreach port [names [lindex $args end]] {
        dict set ::port_clocks $port [lindex $args [expr {$index + 1}]]
    }
}

# A path end lives only until the next search, so each is read at once.
proc port_arrival {port launch side} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_ports $port] -unconstrained -path_delay $side]
    if {![llength $ends]} {
        return ""
    }
    picoseconds [[lindex $ends 0] data_arrival_time]
}

proc setup_margin {port capture} {
    set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $capture] -path_delay max]
    if {![llength $ends] || ![[lindex $ends 0] is_check]} {
        return ""
    }
    set end [lindex $ends 0]
    picoseconds [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
}

# PORT FIGURES
# The figures that a timing model gives, as write_timing_model finds them: at each
# output the latest arrival after the edge of each clock that launches it, and at each
# input the setup margin against each clock that captures it, from an arrival at the
# edge of the input's own clock. Outputs are read first, while no input has an
# arrival, so that only registers launch them.
# Lines: output PORT LAUNCH LATEST EARLIEST, and input PORT CLOCK CAPTURE MARGIN.
proc port_figures {port_clocks} {
    set lines {}
    set inputs [names [all_inputs]]
    set clocks [names [all_clocks]]
    dict for {port clock} $port_clocks {
        if {$port in $inputs} continue
        foreach launch $clocks {
            set latest [port_arrival $port $launch max]
            if {$latest ne ""} {
                lappend lines "output $port $launch $latest [port_arrival $port $launch min]"
            }
        }
    }

    dict for {port clock} $port_clocks {
        if {$port in $inputs} {
            set_input_delay 0 -clock $clock [get_ports $port]
        }
    }
    dict for {port clock} $port_clocks {
        if {$port ni $inputs} continue
        foreach capture $clocks {
            set margin [setup_margin $port $capture]
            if {$margin ne ""} {
                lappend lines "input $port $clock $capture $margin"
            }
        }
    }
    return $lines
}
