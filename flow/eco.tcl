source $::env(SCRIPTS_DIR)/util.tcl
suppress_message STA 1212
suppress_message STA 1111

# SESSION
# Both corners are loaded, and every net keeps the parasitics that were extracted
# from the routed database. The placement estimate is set first, so that the
# nets which the repairs create or change are estimated from their placement,
# while the SPEF read after it holds for every other net.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
# The final SDC holds the port budgets as the tree stage resolved them. Sourced again
# here, with both corners loaded, they come out different from sign-off's (R15).
read_sdc $::env(ECO_SDC)
set_case_analysis 0 [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

# NETLIST BEFORE THE ECO
# Each instance keeps its master and place, and each net its pins. Whatever differs
# at the end has moved or changed, and its wires are routed again.
set block [ord::get_db_block]
set old_places {}
foreach inst [$block getInsts] {
    dict set old_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# The patch's gates are new to the start layout, so they may be sized and placed
# like the session's own cells. Its flops stay where the patch put them, on the
# scan order that it stitched.
if {[info exists ::env(ECO_PATCH_CELLS)]} {
    foreach inst [$block getInsts] {
        if {[string match $::env(ECO_PATCH_CELLS) [$inst getName]]} {
            dict unset old_places [$inst getName]
        }
    }
}
proc net_pins {net} {
    set names {}
    foreach term [$net getITerms] {
        lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    lsort $names
}
set old_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set old_nets [$net getName] [net_pins $net]
    }
}

remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# NETS OF A FUNCTIONAL PATCH
set patch_nets {}
# read_spef drops the placement estimate of every net, so a net that the SPEF leaves
# out has no wire at all: the nets that the patch made or changed (ECO_ESTIMATE_NETS,
# left out of the SPEF by spef_drop.py). On ECO1 the session timed +6.0 ps with them
# bare and the routed result -41.1 ps, through a start gate whose new loads lie 25 um
# away. Each is estimated again from its placement here.
if {[info exists ::env(ECO_ESTIMATE_NETS)] && $::env(ECO_ESTIMATE_NETS) ne ""} {
    set handle [open $::env(ECO_ESTIMATE_NETS)]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set estimated 0
    foreach name $names {
        dict set patch_nets $name 1
        set net [get_nets -quiet $name]
        if {[llength $net] != 1} continue
        est::estimate_parasitic_net $net
        incr estimated
    }
    if {!$estimated} {
        utl::error FLW 942 "None of the [llength $names] nets in $::env(ECO_ESTIMATE_NETS) is in the design."
    }
    sta::delays_invalid
    utl::info FLW 943 "$estimated of [llength $names] nets of the patch estimated from their placement."
}

set reports $::env(REPORTS_DIR)
set start [clock seconds]

source $::env(FLOW_DIR)/slack_summary.tcl
proc report_state {file} {
    write_slack_summary $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 930 "[file tail $file]: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps,\
        slew violations [sta::max_slew_violation_count]."
}

# Pin names as the timer prints them in the first column of a report.
proc reported_pins {file pattern} {
    set channel [open $file]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[regexp $pattern $line -> name]} {
            lappend pins [get_pins $name]
        }
    }
    close $channel
    return $pins
}

proc location_of {pin} {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {pin} {
    get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"
}

# Where the net of a load pin is driven from: the middle of the driving cell, or of
# the block's input pin where a port drives the net.
proc driver_location {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set box [[$term getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            set box [$port getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    error "no driver of net [$net getName]"
}

# Timer objects print as their addresses, so a plain lsort of them gives another
# order in every session. Pins are sorted by name, and duplicates dropped.
proc sort_by_name {objects} {
    set named {}
    foreach object $objects {
        dict set named [get_full_name $object] $object
    }
    lmap name [lsort [dict keys $named]] { dict get $named $name }
}

# Moves the given loads of one net onto a new buffer, placed at the given fraction of
# the way from the driver to the centre of the loads. The database is edited
# directly, because insert_buffer refuses a session with extracted parasitics
# (EST-0104).
proc split_loads {loads cell name fraction} {
    set loads [sort_by_name $loads]
    set sum_x 0
    set sum_y 0
    foreach pin $loads {
        lassign [location_of $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $loads]
    lassign [driver_location [lindex $loads 0]] driver_x driver_y
    set x [expr {round($driver_x + $fraction * ($sum_x / $count - $driver_x))}]
    set y [expr {round($driver_y + $fraction * ($sum_y / $count - $driver_y))}]

    set block [ord::get_db_block]
    # A second pass on an ECO database finds the first pass's names taken.
    set unique $name
    set suffix 0
    while {[$block findInst $unique] ne "NULL"} {
        incr suffix
        set unique ${name}_$suffix
    }
    set name $unique
    set old_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType [$old_net getSigType]
    foreach pin $loads {
        set term [sta::sta_to_db_pin $pin]
        $term disconnect
        $term connect $new_net
    }
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $new_net
}

report_state $reports/6_eco_before.rpt

# SLEW
repair_design_helper

# SETUP
# Sizing goes first, so that buffers are added only where sizing is not enough.
# Pins are not swapped: on R15 incremental global route stopped with GRT-0703 two
# passes after a swap, which moved a net onto a pin that its global route misses.
# A functional ECO (ECO_FUNCTIONAL = 1) keeps every cell of its start layout, so no
# buffer is removed there.
set functional [expr {[info exists ::env(ECO_FUNCTIONAL)] && $::env(ECO_FUNCTIONAL)}]
set keep_cells [expr {$functional ? "-skip_buffer_removal" : ""}]
set setup_margin 5
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap -repair_tns 100 \
    {*}$keep_cells -verbose
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns 100 {*}$keep_cells -verbose

# HOLD
# The session times with the sign-off parasitics, so the margin covers only the nets
# that are routed again. The functional SDC holds scan_en at 0. It is released here,
# as after the tree, so that hold is also repaired on the shift paths, which setup
# repair must not see at the functional period.
unset_case_analysis [get_ports scan_en]
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -verbose

# FROZEN PLACEMENT
# In a functional ECO no start cell may move. A start cell that was upsized and now
# overlaps another start cell or leaves the core goes back to its old master, and setup
# is repaired again, up to three rounds.
proc leaves_its_site {block inst old_places} {
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
        return 1
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![dict exists $old_places [$other getName]]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            return 1
        }
    }
    return 0
}

proc revert_round {} {
    global block old_places
    set reverted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_places $name]} continue
        set old_master [[ord::get_db] findMaster [lindex [dict get $old_places $name] 0]]
        if {[[$inst getMaster] getWidth] <= [$old_master getWidth]} continue
        if {[leaves_its_site $block $inst $old_places]} {
            $inst swapMaster $old_master
            lappend reverted $name
        }
    }
    return $reverted
}

# The reverted cells are not made dont_touch, because repair_timing then stopped on
# one of them (ODB-0370, a buffer on its input pin). The repair may upsize a cell
# again, so the last round reverts without a repair after it.
proc revert_upsized {} {
    global setup_margin keep_cells
    set count 0
    for {set round 0} {$round < 3} {incr round} {
        set reverted [revert_round]
        if {![llength $reverted]} {
            return $count
        }
        incr count [llength $reverted]
        set_case_analysis 0 [get_ports scan_en]
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns 100 {*}$keep_cells -verbose
        unset_case_analysis [get_ports scan_en]
    }
    incr count [llength [revert_round]]
    return $count
}

set reverted_cells 0
if {$functional} {
    set reverted_cells [revert_upsized]
    utl::info FLW 940 "$reverted_cells upsized start cells went back to their old size to keep their place."
}

# CLOCK PIN SLEW
# The limit applies at TT, where slews run about 8% below SS. Holding 60 ps at SS
# therefore leaves about 5 ps below the limit. A driver is upsized within its family,
# and loads that the largest size still leaves over the target go to a new buffer
# beside them. The RVT clock gates move to LVT, which is unrestricted. Masters are
# swapped in the database, since replace_cell leaves the session unable to buffer.
set clock_slew_target 60.0
set clock_families {
    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
}

proc clock_loads_over {driver target} {
    set over {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        if {[get_property $pin slew_max] > $target} {
            lappend over $pin
        }
    }
    return $over
}

proc upsize_clock_driver {driver target families} {
    set cell [$driver instance]
    set master [get_property $cell ref_name]
    foreach family $families {
        set position [lsearch -exact $family $master]
        if {$position < 0} continue
        foreach larger [lrange $family [expr {$position + 1}] end] {
            [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $larger]
            if {![llength [clock_loads_over $driver $target]]} {
                return 1
            }
        }
        return 0
    }
    utl::warn FLW 931 "Clock driver [get_full_name $cell] ($master) has no size list."
    return 0
}

# A functional ECO keeps the clock tree of its start database: no clock cell is
# resized or added there, and a clock pin over the target is left for sign-off to
# report.
set clock_repair [expr {!$functional}]
set clock_pins {}
set clock_gates {}
if {$clock_repair} {
    set clock_pins [all_registers -clock_pins]
    set clock_gates [get_cells * -filter "ref_name =~ ICG*"]
}
set clock_drivers {}
foreach pin $clock_pins {
    if {[get_property $pin slew_max] > $clock_slew_target} {
        dict set clock_drivers [get_full_name [driver_of $pin]] 1
    }
}
foreach gate $clock_gates {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    if {[llength [clock_loads_over $output $clock_slew_target]]} {
        dict set clock_drivers [get_full_name $output] 1
    }
}

if {!$clock_repair} {
    utl::info FLW 939 "Clock repair skipped: the clock tree stays as in the start database."
}
set clock_splits 0
foreach name [lsort [dict keys $clock_drivers]] {
    set driver [get_pins $name]
    set original [get_property [$driver instance] ref_name]
    if {[upsize_clock_driver $driver $clock_slew_target $clock_families]} {
        utl::info FLW 932 "Clock driver $name: $original to [get_property [$driver instance] ref_name]."
        continue
    }
    set far [clock_loads_over $driver $clock_slew_target]
    [sta::sta_to_db_inst [$driver instance]] swapMaster [[ord::get_db] findMaster $original]
    if {![llength $far]} continue
    split_loads $far BUFx8_ASAP7_75t_L eco_clock_split_$clock_splits 1.0
    incr clock_splits
    upsize_clock_driver $driver $clock_slew_target $clock_families
    utl::info FLW 933 "Clock driver $name: [llength $far] far loads moved to a new buffer,\
        driver now [get_property [$driver instance] ref_name]."
}

# SLEW ON LONG NETS
# The routed wires of a few long nets are far more resistive than the estimate that
# repair_design buffers against, so it leaves them over the limit. Their far loads
# are moved to a new buffer halfway along.
set slew_report $reports/6_eco_slew.rpt
report_check_types -max_slew -violators > $slew_report
set slew_nets {}
foreach pin [reported_pins $slew_report {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)}] {
    if {[sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    dict lappend slew_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set slew_splits 0
foreach net [lsort [dict keys $slew_nets]] {
    split_loads [dict get $slew_nets $net] BUFx6f_ASAP7_75t_L eco_slew_split_$slew_splits 0.5
    incr slew_splits
}
utl::info FLW 934 "Moved the far loads of $slew_splits nets to new buffers."

# HOLD LEFTOVERS
# Endpoints that repair_timing leaves (RSZ-0064), and those that the clock changes
# open, get a delay cell in front of the pin, up to three rounds.
set hold_cell BUFx2_ASAP7_75t_R
set hold_report $reports/6_eco_hold.rpt
set hold_buffers 0
for {set round 0} {$round < 3} {incr round} {
    report_checks -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
        -format end > $hold_report
    set endpoints [reported_pins $hold_report {^(\S+/\S+) \([^)]+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)}]
    if {![llength $endpoints]} break
    foreach pin [sort_by_name $endpoints] {
        if {[get_property $pin direction] ne "input"} continue
        split_loads [list $pin] $hold_cell eco_hold_$hold_buffers 1.0
        incr hold_buffers
    }
}
utl::info FLW 935 "Added $hold_buffers delay cells at hold endpoints."
report_state $reports/6_eco_repaired.rpt

# PLACEMENT
# Only new and resized cells may move, and in a functional ECO only new cells. Every
# other cell is LOCKED while the placer legalizes, and placed again afterwards.
proc place_new_cells {} {
    global block old_places functional
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_places $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {$functional || [lindex [dict get $old_places $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    if {$functional} {
        foreach inst $locked {
            if {[lrange [dict get $old_places [$inst getName]] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
                utl::error FLW 941 "Start cell [$inst getName] moved in a functional ECO."
            }
        }
    }
}
place_new_cells

# TIMING OF THE PLACED FUNCTIONAL ECO
# The repairs estimate again every net at a cell that they resize, also the start's
# nets whose wires stay as they are, and the placer then moves the new and resized
# cells. So the placed result is timed with the start's SPEF read again and every
# new or changed net and every net of the patch estimated from its placement, the
# view that the routed result follows. While that view leaves setup below
# placed_margin or misses hold, the session repairs and places again, up to
# placed_rounds rounds, so that it ends on a placement that this timing has passed:
# it stops with an error where setup or hold is still negative after the last round.
proc estimate_changed_nets {} {
    global block old_nets patch_nets
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $old_nets $name] && ![dict exists $patch_nets $name]
            && [dict get $old_nets $name] eq [net_pins $net]} continue
        set sta_net [sta::find_net $name]
        if {$sta_net eq "NULL" || $sta_net eq ""} continue
        est::estimate_parasitic_net $sta_net
        incr count
    }
    sta::delays_invalid
    return $count
}

# NEW CELLS ON FAILING PATHS
# repair_timing estimates again every net at a cell that it resizes, the start's
# nets too, and on ECO1 of R39 it found the placed result met where the start's
# parasitics gave -65.2 ps through new gates of x1 drive. So each new cell on a
# path that still fails with those parasitics takes the next drive of its family.
proc upsize_new_cells {} {
    global block old_places
    set upsized 0
    set seen {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL"} continue
            set name [get_full_name $inst]
            if {[dict exists $old_places $name] || [dict exists $seen $name]} continue
            dict set seen $name 1
            set db_inst [$block findInst $name]
            if {$db_inst eq "NULL"} continue
            set master [$db_inst getMaster]
            if {![regexp {^(.*)x([0-9]+)f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> function drive flavor]} continue
            set larger ""
            foreach library [[ord::get_db] getLibs] {
                foreach other [$library getMasters] {
                    if {![regexp "^${function}x(\[0-9\]+)f?_ASAP7_75t_${flavor}\$" [$other getName] -> other_drive]} continue
                    if {$other_drive <= $drive} continue
                    if {$larger eq "" || [$other getWidth] < [$larger getWidth]} {
                        set larger $other
                    }
                }
            }
            if {$larger ne ""} {
                $db_inst swapMaster $larger
                incr upsized
            }
        }
    }
    sta::delays_invalid
    return $upsized
}

# Each round starts from this timing. After its repair, repair_timing's own view
# stood 14 to 38 ps above this one after the placement that follows (ECO1, R40),
# most of it from the placement, which moves the resized and new cells: unplaced,
# the two views differed by 2.8 ps. So the sizing pass of each round has its margin
# widened by the difference that the last round showed. Buffering keeps the plain
# margin, since every new buffer counts toward the ECO's cell limit.
set placed_margin 5
set placed_rounds 6
proc repaired_setup {} {
    set_case_analysis 0 [get_ports scan_en]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    unset_case_analysis [get_ports scan_en]
    return $setup
}

if {$functional} {
    set hopeful [repaired_setup]
    for {set round 1} {1} {incr round} {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(ECO_SPEF)
        }
        set estimated [estimate_changed_nets]
        set setup [repaired_setup]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        utl::info FLW 944 "Placed, round $round: $estimated new or changed nets estimated from their placement,\
            setup [format %.1f $setup] ps, hold [format %.1f $hold] ps."
        if {$setup >= $placed_margin && $hold >= 0} break
        if {$round == $placed_rounds} {
            if {$setup < 0 || $hold < 0} {
                report_state $reports/6_eco_placed.rpt
                utl::error FLW 945 "Placed, round $round: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps;\
                    the session ends without a placement that meets them."
            }
            utl::warn FLW 947 "Placed, round $round: setup [format %.1f $setup] ps, met but short of the margin of\
                $placed_margin ps that the rounds aim for."
            break
        }
        set margin [expr {$setup_margin + max(0.0, $hopeful - $setup)}]
        set_case_analysis 0 [get_ports scan_en]
        set upsized [upsize_new_cells]
        utl::info FLW 946 "Round $round: $upsized new cells on failing paths upsized, setup repaired with a margin\
            of [format %.1f $margin] ps."
        repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
            -repair_tns 100 {*}$keep_cells -verbose
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns 100 {*}$keep_cells -verbose
        unset_case_analysis [get_ports scan_en]
        repair_timing -hold -hold_margin $hold_margin -verbose
        incr reverted_cells [revert_upsized]
        set hopeful [repaired_setup]
        place_new_cells
    }
    report_state $reports/6_eco_placed.rpt
}

# CHANGED NETS
set changed {}
set moved_cells 0
set new_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_places $name]} {
        if {[dict get $old_places $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        incr moved_cells
    } else {
        incr new_cells
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 936 "$new_cells new and $moved_cells changed or moved cells, [dict size $changed] nets to route again."

# FILL AHEAD OF THE ROUTER
# As in the main flow, the decap cells go in before detailed routing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ROUTING
# Global routing covers the changed nets only. Detailed routing follows in a session
# of its own (eco_route.py), in which every other net is held as it is, because
# detailed_route on the whole database visits every region and takes as long and
# as much memory as the full route.
# Incremental global routing starts from the main flow's guides, which miss the
# access points of some pins, and stopped with GRT-0703 at the first such net that
# a repair touched (R15). A global route of every net after the edits gives the
# changed nets their guides, and the wires of the other nets stay as they are.
global_route -congestion_report_file $reports/6_eco_congestion.rpt

# Incremental global routing also drops the wires of a few nets that are not in the
# list (a clock leaf net and one data net on the R11 database). Every signal net left
# without wires joins it.
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $changed [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set changed [$net getName] $net
        incr dropped
    }
}
utl::info FLW 938 "$dropped more nets lost their wires in global routing, [dict size $changed] nets to route again."

set channel [open $::env(ECO_NETS) w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel

# RESULTS
set_case_analysis 0 [get_ports scan_en]
write_db $::env(ECO_PLACED)
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# The timer writes the derates of the SRAM cells of both corners' libraries in an
# order of its own, which changes from session to session. Each run of derate lines
# is sorted, so that the same constraints give the same file.
set handle [open $::env(RESULTS_DIR)/6_1_fill.sdc]
set lines [split [read $handle] \n]
close $handle
set sorted {}
set run {}
foreach line $lines {
    if {[string match "set_timing_derate *" $line]} {
        lappend run $line
        continue
    }
    lappend sorted {*}[lsort $run] $line
    set run {}
}
lappend sorted {*}[lsort $run]
set handle [open $::env(RESULTS_DIR)/6_1_fill.sdc w]
puts -nonewline $handle [join $sorted \n]
close $handle
utl::info FLW 937 "ECO stage took [expr {[clock seconds] - $start}] s after loading."
