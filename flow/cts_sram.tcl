# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own at its clock pin, fed from the clk tree net
# one level above the leaves whose leaf buffers lie nearest. Joined straight to the
# nearest leaf net, the two data macros at the west end of the row, where no flop of
# the row logic sits close, were clocked 90 ps after the flops.
set block [ord::get_db_block]
set parents {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set core_leaf 0
    foreach iterm [$output getITerms] {
        set name [[$iterm getInst] getName]
        if {[info exists ::port_flops($name)] && $::port_flops($name) eq "clk"} {
            set core_leaf 1
            break
        }
    }
    if {$core_leaf} {
        lassign [$inst getLocation] x y
        lappend parents [list $x $y $input [$inst getMaster]]
    }
}
if {![llength $parents]} {
    error "no leaf buffer of the clk tree found"
}

set index 0
foreach name $::sram_clock_pins {
    set iterm [[$block findInst $name] findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach parent $parents {
        lassign $parent x y net master
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net $master]
        }
    }
    lassign $best distance net master
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clknet_sram_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    utl::info FLW 911 "SRAM $name clocked by [$buffer getName] from [$net getName],\
        [format %.1f [ord::dbu_to_microns $distance]] um away."
    incr index
}
