source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Follow a clock pin back through buffers and clock gates to its port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops as a U from the west edge: east along the upper half of the band,
# back west along the lower half, so both chain ends lie near the scan pins.
proc u_order {flops} {
    set placed {}
    foreach flop $flops {
        lappend placed [list {*}[centre $flop] $flop]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set lower [lsort -integer -decreasing -index 0 [lrange $placed 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 0 [lrange $placed $half end]]
    set order {}
    foreach entry [concat $upper $lower] {
        lappend order [lindex $entry 2]
    }
    return $order
}

# Flops behind one clock gate are kept together, each group at its mean position in
# the U, because every link between gated subtrees needs hold buffers after the tree.
proc group_by_gate {order} {
    set index 0
    set gates {}
    foreach flop $order {
        set gate ""
        foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [[$iterm getInst] getName]
            }
        }
        lappend gates $gate
        if {$gate ne ""} {
            dict incr sum $gate $index
            dict incr count $gate
        }
        incr index
    }
    set keyed {}
    set index 0
    foreach flop $order gate $gates {
        set key $index
        if {$gate ne ""} {
            set key [expr {double([dict get $sum $gate]) / [dict get $count $gate]}]
        }
        lappend keyed [list $key $flop]
        incr index
    }
    set grouped {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend grouped [lindex $entry 1]
    }
    return $grouped
}

# A flop whose D comes straight from a port, past the port buffers.
proc samples_port {flop} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Detach an output port from its constant driver and from buffers left without loads.
proc free_output {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        set inputs {}
        set loads 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                incr loads
            }
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                if {[llength [$input getITerms]] + [llength [$input getBTerms]] == 1} {
                    free_output $input
                }
            }
        }
    }
}

# SCAN CHAINS
# Chains 0 to 6 take the clk flops in horizontal bands, north first. Chain 7 takes
# the clk_reg flops, so no chain crosses between the two trees.
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    switch -- $port {
        clk {lappend core_flops $inst}
        clk_reg {lappend register_flops $inst}
        default {error "scan flop [$inst getName] is clocked from '$port', not from a clock port"}
    }
}
set by_height {}
foreach flop $core_flops {
    lappend by_height [list [lindex [centre $flop] 1] $flop]
}
set by_height [lsort -integer -decreasing -index 0 $by_height]
set chains {}
set length [expr {int(ceil([llength $by_height] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
    set band {}
    foreach entry [lrange $by_height [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
        lappend band [lindex $entry 1]
    }
    lappend chains [group_by_gate [u_order $band]]
}
lappend chains [group_by_gate [u_order $register_flops]]

# Each chain ends on an AND with test_mode, so scan_out stays low in functional mode
# as the interface states, and a buffer drives the port.
set gate [$db findMaster AND2x2_ASAP7_75t_L]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set test_mode [port_net test_mode]
set chain 0
foreach order $chains {
    if {![llength $order]} {
        error "scan chain $chain has no flops"
    }
    # A chain must not end on a flop that samples a port directly, such as the first
    # stage of a reset synchronizer, so such a flop moves to the chain head.
    set last [lindex $order end]
    if {[samples_port $last]} {
        set order [linsert [lrange $order 0 end-1] 0 $last]
    }
    set previous [port_net scan_in\[$chain\]]
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set qn [$flop findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$flop getName]"]
            $qn connect $previous
        }
    }
    set out [port_net scan_out\[$chain\]]
    free_output $out
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    set driver [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm B] connect $test_mode
    [$driver findITerm Y] connect $gated
    $driver setLocation {*}[centre [lindex $order end]]
    $driver setPlacementStatus PLACED
    set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $gated
    [$port_buffer findITerm Y] connect $out
    $port_buffer setLocation {*}[centre [lindex $order end]]
    $port_buffer setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $order] flops"
    incr chain
}

# ECO SPARES
# Spare gates sit beside the arbiter and the register block for the two ECOs. Their
# inputs are tied low and they are dont_touch, so no repair removes or resizes them.
# Flops are left out: a dont_touch flop stops the clock tree builder, and an ECO adds
# new flops on free sites instead.
set handle [open $::env(HMB_TOP_RTL)]
set top [read $handle]
close $handle
set spare_types {NAND2x1 NOR2x1 INVx2 BUFx2 AOI22x1 OAI22x1 XOR2x1 AND2x2}
set tie [$db findMaster TIELOx1_ASAP7_75t_L]
set spares {}
foreach module {hmb_arbiter hmb_regs} {
    if {![regexp "\\m$module\\s+(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\(" $top -> instance]} {
        error "no instance of $module in the top level"
    }
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match "$instance.*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            lassign [centre $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "no flops found under $instance ($module)"
    }
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    set tie_net [odb::dbNet_create $block "spare_${instance}_low"]
    set tie_cell [odb::dbInst_create $block $tie "spare_${instance}_tie"]
    [$tie_cell findITerm L] connect $tie_net
    $tie_cell setLocation $x $y
    $tie_cell setPlacementStatus PLACED
    lappend spares $tie_cell
    set count 0
    foreach copy {0 1 2 3} {
        foreach type $spare_types {
            set spare [odb::dbInst_create $block [$db findMaster ${type}_ASAP7_75t_L] "spare_${instance}_${type}_$copy"]
            foreach term [$spare getITerms] {
                if {[$term isInputSignal]} {
                    $term connect $tie_net
                }
            }
            set column [expr {$count % 8}]
            set row [expr {$count / 8}]
            $spare setLocation [expr {$x + ($column - 4) * 3 * $units}] [expr {$y + ($row - 2) * 3 * $units}]
            $spare setPlacementStatus PLACED
            lappend spares $spare
            incr count
        }
    }
    puts "spares: $count gates beside $instance ($module)"
}

# SUPPLIES OF NEW CELLS
# global_connect skips dont_touch cells, so the spares are marked only afterwards.
global_connect
foreach spare $spares {
    $spare setDoNotTouch 1
}
