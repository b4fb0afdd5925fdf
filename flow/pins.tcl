source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]

proc snap {layer_name position axis} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $origin}]
    return [expr {$origin + round(($position - $origin) / double($step)) * $step}]
}

proc pin_at {name layer x y width height} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list $width $height] -force_to_die_boundary
}

# NORTH EDGE
# The wide interfaces in the order of the pin file, west to east, alternating
# between M5 and M7 so that each layer sees every other pin.
set north {}
set file [open $::env(NORTH_PINS)]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend north $line
    }
}
close $file
foreach name $north {
    if {[$block findBTerm $name] eq "NULL"} {
        error "north pin $name is not a port of the design"
    }
}
set left [expr {[$core xMin] + 2 * $units}]
set right [expr {[$core xMax] - 2 * $units}]
set pitch [expr {double($right - $left) / ([llength $north] - 1)}]
if {$pitch < 0.25 * $units} {
    error "north pins need [format %.3f [expr {$pitch / $units}]] um pitch, below 0.25 um"
}
set top [expr {[$die yMax] / double($units)}]
set index 0
foreach name $north {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    set x [snap $layer [expr {$left + $index * $pitch}] x]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($units)}]
    pin_at $name $layer [expr {$x / double($units)}] $top $width 0.5
    incr index
}

# WEST EDGE
# Register slave, interrupt, resets, clocks and scan, north to south, from the core
# top to 15 um above the data row, alternating between M4 and M6.
set groups {s_axil_* irq *rst_n clk* {scan_en test_mode scan_in* scan_out*}}
set west {}
foreach group $groups {
    set members {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[lsearch -exact $north $name] >= 0 || [lsearch -exact $west $name] >= 0} continue
        foreach pattern $group {
            if {[string match $pattern $name]} {
                lappend members $name
                break
            }
        }
    }
    lappend west {*}[lsort -dictionary $members]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $north $name] < 0 && [lsearch -exact $west $name] < 0} {
        error "port $name belongs to no edge"
    }
}
set west_top [expr {[$core yMax] - 2 * $units}]
set data_height [[[ord::get_db] findMaster fakeram_256x128] getHeight]
set west_bottom [expr {[$core yMin] + $data_height + 15 * $units}]
set pitch [expr {double($west_top - $west_bottom) / ([llength $west] - 1)}]
set x [expr {[$die xMin] / double($units)}]
set index 0
foreach name $west {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y [snap $layer [expr {$west_top - $index * $pitch}] y]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($units)}]
    pin_at $name $layer $x [expr {$y / double($units)}] 0.5 $width
    incr index
}
