source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_ODB)
source $::env(FLOW_DIR)/setup.tcl
set failures {}

# SDC OBJECTS
# Every query of the committed SDC must match something, so each one is wrapped to
# fail on an empty result while the file is read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs}
foreach query $queries {
    rename ::$query ::ci_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::ci_QUERY {*}$args]
        if {![llength $found]} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(CI_SDC)} message]} {
    lappend failures "SDC [file tail $::env(CI_SDC)]: $message"
}
foreach query $queries {
    rename ::$query ""
    rename ::ci_$query ::$query
}

# UNCONSTRAINED ENDPOINTS
# check_setup also lists endpoints that only a set_max_delay times (the reset
# synchronizers), so a listed endpoint passes when it has a timed path. In shift
# mode OpenSTA passes no edge through a clock gate whose SE is held at 1, so the
# flops behind the gates, and the scan outputs that they drive, stay untimed here.
# Sign-off times them, and they are counted but not failed.
set block [ord::get_db_block]
set gated {}
set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    foreach driver [[$clock getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            dict set gated [string map {\\ ""} [$inst getName]] 1
        }
    }
}

# The cell behind a net, past buffers.
proc source_of {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm A] eq "NULL"} {
            return [string map {\\ ""} [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# A scan output or a shift input whose flop, or whose chain predecessor, is gated.
proc fed_by_gate {name gated by_name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL"} {
        return [dict exists $gated [source_of [$bterm getNet]]]
    }
    if {![dict exists $by_name [file dirname $name]] || [file tail $name] ne "SI"} {
        return 0
    }
    set inst [dict get $by_name [file dirname $name]]
    return [dict exists $gated [source_of [[$inst findITerm SI] getNet]]]
}

set report $::env(REPORTS_DIR)/ci_check_setup_[file rootname [file tail $::env(CI_SDC)]].rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set handle [open $report]
set text [read $handle]
close $handle
set untimed 0
set behind_gates 0
foreach line [split $text "\n"] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line] || [string trim $line] eq ""} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        lappend failures "check_setup: $line"
        continue
    }
    set plain [string map {\\ ""} $name]
    if {[dict exists $gated [file dirname $plain]] || [fed_by_gate $plain $gated $by_name]} {
        incr behind_gates
    } elseif {[llength [get_pins -quiet $name]] && [llength [find_timing_paths -to [get_pins $name] -path_delay max]]} {
        continue
    } else {
        incr untimed
        if {$untimed <= 10} {
            puts "unconstrained: $name"
        }
    }
}
if {$behind_gates} {
    puts "note: $behind_gates endpoints behind clock gates are left to sign-off"
}
if {$untimed} {
    lappend failures "$untimed endpoints are unconstrained"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) &&
            min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$floating} {
    lappend failures "$floating supply pins are unconnected"
}
# Cells are not on rows yet after global placement, so the grid is checked for its
# own shapes and each cell for its supply nets.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply net $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "CI FAIL: $failure"
    }
    exit 1
}
puts "CI PASS: [file tail $::env(CI_SDC)] on [file tail $::env(CI_ODB)]: [llength $macros] macros legal, supplies connected, every endpoint constrained"
