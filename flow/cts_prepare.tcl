source $::env(FLOW_DIR)/setup.tcl

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7,
# whose values are close to those of M5.
set_wire_rc -clock -layer M5

# REGISTERS OF EACH CLOCK
# The post-tree script tells the leaf nets of the clk tree from those of clk_reg by
# the registers that they drive, so the flops on each port are recorded here.
set block [ord::get_db_block]
array unset ::port_flops
foreach port {clk clk_reg} {
    foreach iterm [[$block findNet $port] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![string match ICG* [$master getName]]} {
            set ::port_flops([[$iterm getInst] getName]) $port
        }
    }
}

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, which clocked them up
# to 150 ps before the flops. Their clock pins are detached here and joined to leaf
# nets of the register tree once it is built.
set ::sram_clock_pins {}
foreach master_name {fakeram_256x128 fakeram7_2048x39 fakeram7_64x21} {
    foreach inst [::macros_of $master_name] {
        set iterm [$inst findITerm clk]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
            error "SRAM [$inst getName] is not clocked by clk"
        }
        $iterm disconnect
        lappend ::sram_clock_pins [$inst getName]
    }
}
if {[llength $::sram_clock_pins] != 14} {
    error "found [llength $::sram_clock_pins] SRAMs, expected 14"
}
utl::info FLW 910 "Detached the clock pins of [llength $::sram_clock_pins] SRAMs before the tree."

# GATED SUBTREES AT THEIR FLOPS
# A clock gate whose flops spread over much of the core is split before the tree.
# Copies of the gate, on the same clock, enable and test inputs, each drive the
# flops of one stretch along the longer side and stand at their centre. In run R11
# each write-back slot gate drove 128 flops over about 155 x 100 um; those flops
# were clocked 146 ps after the mean at SS, which left the ungated port registers
# 58.5 ps before it, and 744 hold buffers sat between slot and other subtrees.
set split_size 32
set split_span 60.0
set split_gates 0
set split_copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] ne $inst} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $y $iterm]
        }
    }
    set count [llength $sinks]
    if {$count < 2 * $split_size} continue
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$width + $height < $split_span} continue
    set axis [expr {$width >= $height ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set parts [expr {($count + $split_size - 1) / $split_size}]
    for {set part 0} {$part < $parts} {incr part} {
        set group [lrange $sinks [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
        if {$part == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$part"]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm isOutputSignal]} continue
                [$gate findITerm [[$iterm getMTerm] getName]] connect $net
            }
            set net [odb::dbNet_create $block "[$gated getName]_part$part"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr split_copies
        }
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]]] / [llength $group])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]] / [llength $group])}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
    incr split_gates
}
utl::info FLW 914 "Split $split_gates clock gates into $split_copies more copies of at most about $split_size flops each."
