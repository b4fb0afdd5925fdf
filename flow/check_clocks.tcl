set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set clocks $::env(CLOCK_NAMES)
set balance $::env(CLOCK_BALANCE_PS)
set lines {}
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# LIBRARIES
# The SRAMs have one typical view, which is read at every corner.
set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $lists $corner]} {
    error "corner $corner is not one of [dict keys $lists]"
}
foreach lib [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
if {![file isfile $::env(CLOCK_ODB)]} {
    error "cannot read database $::env(CLOCK_ODB)"
}
read_db $::env(CLOCK_ODB)

# EXTRACTION
# With CLOCK_EXTRACT_TO set, this session writes the SPEF that the corner runs read.
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
if {[info exists ::env(CLOCK_EXTRACT_TO)] && $::env(CLOCK_EXTRACT_TO) ne ""} {
    set wired 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
    if {!$wired} {
        error "$::env(CLOCK_ODB) has no routing to extract"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(CLOCK_EXTRACT_TO)
    exit
}

# CONSTRAINTS
# OpenSTA cannot report a clock-path transition limit back, so each one is caught
# while the SDC is read.
set ::clock_path_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -glob $args -*]
        set limit [lindex $values 0]
        set names {}
        foreach object [lindex $values 1] {
            if {[sta::object_type $object] eq "Clock"} {
                lappend names [get_name $object]
            }
        }
        if {![llength $names]} {
            set names [get_name [all_clocks]]
        }
        foreach name $names {
            if {![dict exists $::clock_path_limits $name] || $limit < [dict get $::clock_path_limits $name]} {
                dict set ::clock_path_limits $name $limit
            }
        }
    }
    ::sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
rename ::set_max_transition ""
rename ::sdc_set_max_transition ::set_max_transition

# Insertion delays are read without the OCV derates, since they judge the tree itself.
unset_timing_derate

# OpenSTA passes no edge through a clock gate whose enable is held at 1, which leaves
# the flops behind the gates without a clock arrival in shift. The tree does not
# depend on scan_en, so its case analysis is released for this report.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# PARASITICS
if {$::env(CLOCK_ESTIMATE) eq "1"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimate (not for sign-off)"
} else {
    set spef [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
    if {![file isfile $spef]} {
        error "cannot read parasitics $spef"
    }
    read_spef $spef
    set source $spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $unannotated -> count]} {
    error "cannot read the parasitic annotation report"
}
lappend lines "mode $mode, corner $corner, $::env(CLOCK_ODB)" "parasitics $source, $count drivers unannotated"

# CLOCK NETWORK
# Each tree is walked from its port through buffers, inverters, clock gates and any
# other combinational cell down to the clock pins of registers and macros.
set sinks {}
foreach clock $clocks {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] $clock
    }
}
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set found {}
set means {}
set tree_drivers {}
foreach clock $clocks {
    set bterm [[ord::get_db_block] findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "$clock: no port or no net on it"
        continue
    }
    set flops {}
    set macros {}
    set tree {}
    set others {}
    set cells 0
    set visited {}
    set pending [list [get_nets [[$bterm getNet] getName]]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [get_full_name $net]]} {
            continue
        }
        dict set visited [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            set name [get_full_name $pin]
            if {[get_property $pin direction] eq "output"} {
                lappend tree $pin
                dict set tree_drivers $name 1
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[dict exists $sinks $name]} {
                if {[dict get $sinks $name] ne $clock} {
                    fail "$name is reached from $clock but clocked by [dict get $sinks $name]"
                } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
                    lappend macros $pin
                } else {
                    lappend flops $pin
                }
            } elseif {![get_property $cell is_clock_gate]
                      && ([dict exists $registers [get_full_name $cell]] || [get_property $cell is_macro])} {
                lappend others $name
            } else {
                lappend tree $pin
                incr cells
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    foreach next [get_nets -quiet -of_objects $output] {
                        if {$next ne "NULL"} {
                            lappend pending $next
                        }
                    }
                }
            }
        }
    }
    if {[llength $others]} {
        fail "$clock reaches [llength $others] data pins of registers or macros, such as [lindex $others 0]"
    }
    if {![llength $flops]} {
        fail "$clock reaches no flops"
        continue
    }
    set missed [expr {[dict size [dict filter $sinks value $clock]] - [llength $flops] - [llength $macros]}]
    if {$missed} {
        fail "$missed register clock pins of $clock are not reached from its port"
    }
    dict set found $clock [dict create flops $flops macros $macros tree $tree cells $cells]
}

# The unannotated drivers are listed one per line, and none may be on a tree.
foreach line [split $unannotated "\n"] {
    set name [string trim $line]
    if {[dict exists $tree_drivers $name]} {
        fail "clock net driven by $name has no parasitics"
    }
}

# INSERTION DELAY, SKEW AND SLEW
lappend lines "" "insertion delay, skew and slew in ps, without derates" \
    [format "%-8s %-7s %6s %8s %8s %8s %8s %9s" clock sinks count min mean max skew "max slew"]
foreach clock [dict keys $found] {
    foreach group {flops macros} {
        set pins [dict get $found $clock $group]
        if {![llength $pins]} {
            continue
        }
        set arrivals {}
        set worst 0.0
        set untimed 0
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                incr untimed
                continue
            }
            lappend arrivals $arrival
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        if {$untimed} {
            fail "$untimed $group of $clock have no clock arrival"
        }
        if {![llength $arrivals]} {
            continue
        }
        lassign [stats $arrivals] least mean most
        dict set means $clock $group $mean
        lappend lines [format "%-8s %-7s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" \
            $clock $group [llength $pins] $least $mean $most [expr {$most - $least}] $worst]
        lappend lines "         largest clock-pin slew at $worst_pin"
    }
}

# CLOCK-PATH TRANSITION
lappend lines ""
foreach clock [dict keys $found] {
    set pins [concat [dict get $found $clock tree] [dict get $found $clock flops] [dict get $found $clock macros]]
    set worst 0.0
    set worst_pin ""
    set over 0
    set limit ""
    if {[dict exists $::clock_path_limits $clock]} {
        set limit [dict get $::clock_path_limits $clock]
    }
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            incr over
            if {$over <= 5} {
                lappend lines [format "%s: slew %.1f ps at %s is over the limit of %s ps" $clock $slew [get_full_name $pin] $limit]
            }
        }
    }
    set summary [format "%s: %d tree cells, %d tree pins, largest slew %.1f ps at %s" \
        $clock [dict get $found $clock cells] [llength $pins] $worst $worst_pin]
    if {$limit eq ""} {
        lappend lines "$summary, no clock-path limit in the SDC"
    } else {
        lappend lines "$summary, limit $limit ps"
    }
    if {$over} {
        fail "$clock: $over clock tree pins are over the clock-path transition limit of $limit ps"
    }
}

# BALANCE OF THE TWO TREES
# Paths between the clocks are timed as synchronous, so the mean flop insertion delays
# must agree within the budget.
set first [lindex $clocks 0]
lappend lines ""
foreach clock [lrange $clocks 1 end] {
    if {![dict exists $means $first flops] || ![dict exists $means $clock flops]} {
        fail "no insertion delay to compare between $first and $clock"
        continue
    }
    set difference [expr {[dict get $means $clock flops] - [dict get $means $first flops]}]
    lappend lines [format "balance: mean flop insertion of %s minus %s is %+.1f ps, budget %s ps" \
        $clock $first $difference $balance]
    if {abs($difference) > $balance} {
        fail [format "mean insertion delays of %s and %s differ by %.1f ps, over %s ps" $first $clock [expr {abs($difference)}] $balance]
    }
}

# VERDICT
lappend lines ""
foreach message $failures {
    lappend lines "CLOCKS FAIL: $mode $corner: $message"
}
lappend lines [expr {[llength $failures] ? "CLOCKS FAIL: $mode $corner" : "CLOCKS PASS: $mode $corner"}]
set report [join $lines "\n"]
puts $report
set handle [open $::env(CLOCK_REPORT) w]
puts $handle $report
close $handle
if {[llength $failures]} {
    exit 1
}
