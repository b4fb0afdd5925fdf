source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double([$block getDbUnitsPerMicron])}]
set core_y [expr {[$core yMin] / double([$block getDbUnitsPerMicron])}]
set core_top [expr {[$core yMax] / double([$block getDbUnitsPerMicron])}]
set core_right [expr {[$core xMax] / double([$block getDbUnitsPerMicron])}]

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
}

proc width_of {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# DATA ROW
# Pairs 0 to 3 from the west corner, flush south. The first macro of a pair is
# mirrored, so both pin edges face the pair's channel. Pairs stand back to back with
# a 1 um gap, which absorbs the snap of each macro to the routing tracks.
set data_channel 22.0
set pair_gap 1.0
set data [macros_of fakeram_256x128]
if {[llength $data] != 8} {
    error "expected 8 data macros, found [llength $data]"
}
set x $core_x
foreach {first second} $data {
    place_fixed $first $x $core_y MY
    set x [expr {$x + [width_of $first] + $data_channel}]
    place_fixed $second $x $core_y R0
    set x [expr {$x + [width_of $second] + $pair_gap}]
}
set data_right $x
set data_top [expr {$core_y + [height_of [lindex $data 0]]}]

# INTEGRITY ROW
# East of the data row, flush south, as two facing pairs. Their channels take the
# rest of the core width, rounded down to the placement site, so that the last
# macro ends at the east edge of the core.
set integrity [macros_of fakeram7_2048x39]
if {[llength $integrity] != 4} {
    error "expected 4 integrity macros, found [llength $integrity]"
}
set site 0.054
set spare [expr {$core_right - $x - 4 * [width_of [lindex $integrity 0]] - $pair_gap}]
set integrity_channel [expr {floor($spare / 2 / $site) * $site}]
utl::info FLW 901 "Integrity channels [format %.3f $integrity_channel] um wide."
foreach {first second} $integrity {
    place_fixed $first $x $core_y MY
    set x [expr {$x + [width_of $first] + $integrity_channel}]
    place_fixed $second $x $core_y R0
    set x [expr {$x + [width_of $second] + $pair_gap}]
}
if {$x - $pair_gap > $core_right + 0.001} {
    error "macro row is [format %.2f [expr {$x - $pair_gap - $core_x}]] um wide, more than the core"
}

# TAG MACROS
# A facing pair at the centre of the core, 40 um above the data row, so that the
# tag compare sits between the arbiter to the north and the data channels below.
set tag_channel 10.0
set tag_lift 40.0
set tag [macros_of fakeram7_64x21]
if {[llength $tag] != 2} {
    error "expected 2 tag macros, found [llength $tag]"
}
set pair_width [expr {[width_of [lindex $tag 0]] * 2 + $tag_channel}]
set x [expr {($core_x + $core_right - $pair_width) / 2}]
set y [expr {$data_top + $tag_lift}]
place_fixed [lindex $tag 0] $x $y MY
place_fixed [lindex $tag 1] [expr {$x + [width_of [lindex $tag 0]] + $tag_channel}] $y R0

# CHANNEL MOUTHS
# Every wide bus leaves a data channel at its north end. A soft blockage there keeps
# global placement from filling the mouth, so the wires can fan out. It must stay
# soft, because the legalizer counts the taps under a hard or partial one as off row.
set mouth_depth 6.0
set pair_width [expr {[width_of [lindex $data 0]] * 2 + $data_channel}]
for {set pair 0} {$pair < 4} {incr pair} {
    set left [expr {$core_x + $pair * ($pair_width + $pair_gap) + [width_of [lindex $data 0]]}]
    set blockage [odb::dbBlockage_create $block [um $left] [um $data_top] \
        [um [expr {$left + $data_channel}]] [um [expr {$data_top + $mouth_depth}]]]
    $blockage setSoft
}
