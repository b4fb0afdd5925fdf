set corner $::env(HOLD_CORNER)
set margin $::env(HOLD_SLACK_MARGIN)
set lines {}
set failures {}

proc fail {message} {
    lappend ::failures $message
}

# LIBRARIES
set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $lists $corner]} {
    error "corner $corner is not one of [dict keys $lists]"
}
foreach lib [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
if {![file isfile $::env(HOLD_ODB)]} {
    error "cannot read database $::env(HOLD_ODB)"
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# HOLD BUFFERS
# The repair names its buffers hold<N>. A database without them has not been
# through the hold repair, so nothing can be counted.
set buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend buffers [$inst getName]
    }
}
if {![llength $buffers]} {
    error "no hold buffers (hold*) in $::env(HOLD_ODB)"
}

# PARASITICS
# The port delays count from the register nearest the mean clock arrival, which the
# SDC picks as it is read, so the clock nets need their parasitics first. A load set
# by the SDC is timed only once the parasitics are read again.
proc parasitics {} {
    if {$::env(HOLD_SPEF) eq ""} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        return "placement estimate"
    }
    if {![file isfile $::env(HOLD_SPEF)]} {
        error "cannot read parasitics $::env(HOLD_SPEF)"
    }
    read_spef $::env(HOLD_SPEF)
    return $::env(HOLD_SPEF)
}
parasitics

# CONSTRAINTS
# scan_en is released as in the tree-stage repair, so that the scan links are timed
# as the repair saw them.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
unset_case_analysis [get_ports scan_en]
set source [parasitics]

# Drivers without parasitics are listed one per line. None may be a hold buffer or
# a cell of a clock tree that the census walks.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
    dict set unannotated [string trim $line] 1
}
foreach name $buffers {
    if {[dict exists $unannotated $name/Y]} {
        fail "hold buffer $name has no parasitics"
    }
}
lappend lines "$::env(HOLD_ODB), corner $corner, parasitics $source, $count drivers unannotated" \
    "[llength $buffers] hold buffers, hold margin of the repair $margin ps"

# CHAINS
# A chain starts at the first hold buffer after a cell of the design.
set chain_of {}
foreach name $buffers {
    set cell [get_cells $name]
    if {![get_property $cell is_buffer]} {
        fail "$name is a [get_property $cell ref_name], not a buffer"
    }
    set head $name
    for {set step 0} {$step < 200} {incr step} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $head/A]] -filter "direction == output"]
        if {[llength $driver] != 1} break
        set upstream [get_full_name [get_cells -of_objects $driver]]
        if {![string match hold* $upstream]} break
        set head $upstream
    }
    dict set chain_of $name $head
}

# PATHS
# Each buffer takes the worst hold path of an endpoint that runs through it. A buffer
# on no such path is looked up on its own. Path ends are read out before any other
# timing query, because a new query can free them. A path lists its pins from the
# endpoint back to the clock source, and only those after the startpoint are data.
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
set end_count [llength $ends]
set path_of {}
set records {}
proc record {end} {
    set target [$end target_clk_path]
    set capture ""
    if {$target ne "NULL" && $target ne ""} {
        set capture [$target pin]
    }
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [$end target_clk]
    set slack [sta::time_sta_ui [$end slack]]
    set start [get_property $end startpoint]
    set start_name [get_full_name $start]
    set on_path {}
    foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {$name eq $start_name} break
        if {[string match hold*/? $name]} {
            set on_path [linsert $on_path 0 $name]
        }
    }
    lappend ::records [dict create start $start capture $capture end [$end pin] \
        slack $slack on_path $on_path is_check [$end is_check] \
        launch_clock [expr {$launch_clock eq "NULL" ? "" : [get_name $launch_clock]}] \
        capture_clock [expr {$capture_clock eq "NULL" ? "" : [get_name $capture_clock]}]]
    set index [expr {[llength $::records] - 1}]
    foreach pin $on_path {
        set name [lindex [split $pin /] 0]
        if {![dict exists $::path_of $name] || $slack < [lindex [dict get $::path_of $name] 1]} {
            dict set ::path_of $name [list $index $slack]
        }
    }
}
foreach path_end $ends {
    record $path_end
}
unset ends
set looked_up 0
foreach name $buffers {
    if {[dict exists $path_of $name]} continue
    set found [find_timing_paths -path_delay min -through [get_pins $name/Y]]
    incr looked_up
    if {![llength $found]} {
        fail "$name is on no timed hold path"
        continue
    }
    record [lindex $found 0]
    if {![dict exists $path_of $name]} {
        fail "$name is not on the path found through it"
    }
}
lappend lines "$end_count hold endpoints, [expr {[llength $buffers] - $looked_up}] buffers found on their worst paths, $looked_up looked up one by one"

# DELAY OF THE HOLD BUFFERS ON EACH PATH
proc earliest {pin} {
    set rise [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_min_fall]
    return [expr {($rise + $fall) / 2.0}]
}

set index 0
foreach record $records {
    set on_path [dict get $record on_path]
    set added 0.0
    if {[llength $on_path] >= 2} {
        set added [expr {[earliest [get_pins [lindex $on_path end]]] - [earliest [get_pins [lindex $on_path 0]]]}]
    }
    lset records $index [dict replace $record added $added]
    incr index
}

# CLOCK SOURCES
# The leaf is the driver of the clock pin's net, and the gate is the first clock
# gate above it, or the clock port for a register that no gate serves.
set source_of {}
proc clock_source {pin} {
    set net [get_nets -of_objects $pin]
    set key [get_full_name $net]
    if {[dict exists $::source_of $key]} {
        return [dict get $::source_of $key]
    }
    set leaf ""
    for {set step 0} {$step < 200} {incr step} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            set port [get_ports -quiet -of_objects $net]
            if {[llength $port] != 1} {
                error "clock of [get_full_name $pin] has no driver"
            }
            set found [list [expr {$leaf eq "" ? [get_name $port] : $leaf}] [get_name $port]]
            dict set ::source_of $key $found
            return $found
        }
        if {[dict exists $::unannotated [get_full_name $driver]]} {
            error "clock net driven by [get_full_name $driver] has no parasitics"
        }
        set cell [get_cells -of_objects $driver]
        if {$leaf eq ""} {
            set leaf [get_full_name $cell]
        }
        if {[get_property $cell is_clock_gate]} {
            set found [list $leaf [get_full_name $cell]]
            dict set ::source_of $key $found
            return $found
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            error "clock of [get_full_name $pin] passes [get_full_name $cell] with [llength $inputs] inputs"
        }
        set net [get_nets -of_objects $inputs]
    }
    error "clock of [get_full_name $pin] is deeper than 200 cells"
}

# CLASSES
# The first class that fits is taken, in the order of the table.
set classes {
    input "from an input port"
    output "to an output port"
    sram "into or from an SRAM"
    crossing "between clk and clk_reg"
    scan "scan link (SI)"
    gated "between gated subtrees"
    same "same gate or both ungated"
}
proc on_macro {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

# A register path starts at the data output, so its clock pin is found by the cell.
set register_clock {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock [get_full_name [get_cells -of_objects $pin]] $pin
}
set class_of {}
set launch_of {}
set pairs {}
set gate_pairs {}
set clock_pins {}
foreach name $buffers {
    if {![dict exists $path_of $name]} continue
    set record [lindex $records [lindex [dict get $path_of $name] 0]]
    dict with record {}
    if {!$is_check} {
        if {![$end is_top_level_port]} {
            fail "$name: path to [get_full_name $end] ends on no hold check"
            continue
        }
    }
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[$start is_top_level_port]} {
        set class input
    } elseif {[$end is_top_level_port]} {
        set class output
    } elseif {[on_macro $start] || [on_macro $end]} {
        set class sram
    } elseif {$launch_clock eq "" || $capture_clock eq "" || $capture eq ""} {
        fail "$name: path from $start_name to $end_name has no launch or capture clock"
        continue
    } elseif {$launch_clock ne $capture_clock} {
        set class crossing
    } elseif {[get_property $end lib_pin_name] eq "SI"} {
        set class scan
    } else {
        set class ""
    }
    set launch_source {}
    set capture_source {}
    if {![$start is_top_level_port] && $capture ne ""} {
        set launch_cell [get_full_name [get_cells -of_objects $start]]
        if {![dict exists $register_clock $launch_cell]} {
            fail "$name: path starts at [get_full_name $start], which is on no register"
            continue
        }
        set launch [dict get $register_clock $launch_cell]
        if {[catch {
            set launch_source [clock_source $launch]
            set capture_source [clock_source $capture]
        } message]} {
            fail "$name: $message"
            continue
        }
        dict set clock_pins [get_full_name $launch] $launch
        dict set clock_pins [get_full_name $capture] $capture
        dict set launch_of $name [get_full_name $launch]
    }
    if {$class eq ""} {
        set class [expr {[lindex $launch_source 1] eq [lindex $capture_source 1] ? "same" : "gated"}]
    }
    dict set class_of $name [list $class $record $launch_source $capture_source]
}

# LATENCY
# Clock arrivals are read without derates, as the tree itself is judged.
unset_timing_derate
set arrival_of {}
dict for {pin_name pin} $clock_pins {
    dict set arrival_of $pin_name [get_property $pin arrival_max_rise]
}

# TABLE BY CLASS
foreach table {totals chains margin_only unbuffered differences late_capture pair_differences pair_gates gate_pair_differences} {
    set $table {}
}
dict for {name entry} $class_of {
    lassign $entry class record launch_source capture_source
    dict incr totals $class
    dict set chains $class [dict get $chain_of $name] 1
    set without [expr {[dict get $record slack] - [dict get $record added]}]
    dict lappend unbuffered $class $without
    if {$without >= 0} {
        dict incr margin_only $class
    }
    if {[llength $capture_source]} {
        set start_name [dict get $launch_of $name]
        set capture_name [get_full_name [dict get $record capture]]
        set difference [expr {[dict get $arrival_of $capture_name] - [dict get $arrival_of $start_name]}]
        dict lappend differences $class $difference
        if {$difference >= 10} {
            dict incr late_capture $class
        }
        set pair "[lindex $launch_source 0] [lindex $capture_source 0]"
        dict incr pairs $pair
        dict lappend pair_differences $pair $difference
        dict set pair_gates $pair "[lindex $launch_source 1] [lindex $capture_source 1]"
        set gate_pair "[lindex $launch_source 1] [lindex $capture_source 1]"
        dict incr gate_pairs $gate_pair
        dict lappend gate_pair_differences $gate_pair $difference
    }
}

proc median {values} {
    if {![llength $values]} {
        return "-"
    }
    return [format %.1f [lindex [lsort -real $values] [expr {[llength $values] / 2}]]]
}

proc mean {values} {
    if {![llength $values]} {
        return ""
    }
    return [format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

lappend lines "" "hold buffers by the class of the worst hold path through them" \
    "latency: mean capture less launch clock arrival in ps, without derates" \
    "capture +10ps: buffers whose capture clock is 10 ps or more after the launch clock" \
    "unbuffered slack: median hold slack in ps less the delay of the hold buffers on the path" \
    "margin only: buffers on paths that meet hold at this corner without their hold buffers" \
    [format "%-28s %7s %8s %6s %9s %13s %11s %12s" class chains buffers share latency "capture +10ps" "unbuffered" "margin only"]
set counted 0
foreach {class label} $classes {
    set count [expr {[dict exists $totals $class] ? [dict get $totals $class] : 0}]
    incr counted $count
    set chain_count [expr {[dict exists $chains $class] ? [dict size [dict get $chains $class]] : 0}]
    set latency [expr {[dict exists $differences $class] ? [mean [dict get $differences $class]] : "-"}]
    set late [expr {[dict exists $late_capture $class] ? [dict get $late_capture $class] : 0}]
    set spare [expr {[dict exists $margin_only $class] ? [dict get $margin_only $class] : 0}]
    set without [expr {[dict exists $unbuffered $class] ? [median [dict get $unbuffered $class]] : "-"}]
    lappend lines [format "%-28s %7d %8d %5.1f%% %9s %13d %11s %12d" $label $chain_count $count \
        [expr {100.0 * $count / [llength $buffers]}] $latency $late $without $spare]
}
lappend lines [format "%-28s %7s %8d" total "" $counted]

# TOP PAIRS
proc top_pairs {title counts differences gates} {
    lappend ::lines "" $title [format "%8s %9s  %s" buffers latency "launch / capture"]
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
    foreach {pair count} [lrange $ranked 0 39] {
        set text "[lindex $pair 0] / [lindex $pair 1]"
        if {$gates ne ""} {
            append text "  (gates [lindex [dict get $gates $pair] 0] / [lindex [dict get $gates $pair] 1])"
        }
        lappend ::lines [format "%8d %9s  %s" $count [mean [dict get $differences $pair]] $text]
    }
}
top_pairs "top 20 clock-gate pairs" $gate_pairs $gate_pair_differences ""
top_pairs "top 20 leaf pairs" $pairs $pair_differences $pair_gates

# VERDICT
if {$counted != [llength $buffers]} {
    fail "[expr {[llength $buffers] - $counted}] hold buffers were not counted"
}
foreach message [lrange $failures 0 19] {
    lappend lines "unclassified: $message"
}
if {[llength $failures] > 20} {
    lappend lines "unclassified: [expr {[llength $failures] - 20}] more"
}
lappend lines [expr {[llength $failures] ? "HOLD CENSUS FAIL" : "HOLD CENSUS DONE"}]
set report [join $lines "\n"]
puts $report
set handle [open $::env(HOLD_REPORT) w]
puts $handle $report
close $handle
if {[llength $failures]} {
    exit 1
}
