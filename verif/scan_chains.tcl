read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# SCAN FLOPS
set flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}
if {![dict size $flops]} {
    error "scan_chains: no SDFH scan flops in $::env(SCAN_ODB)"
}

# The SI pins and ports that a net reaches, past buffers, inverters and the scan_out
# gates. The number of inverters passed is kept, because the resizer may put an
# inverter pair on a chain.
proc forward {net flops} {
    set pins {}
    set ports {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending end] current inversions
        set pending [lrange $pending 0 end-1]
        foreach bterm [$current getBTerms] {
            lappend ports [list [$bterm getName] $inversions]
        }
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[[$term getMTerm] getName] eq "SI" && [dict exists $flops [$inst getName]]} {
                lappend pins [list $inst $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]
                      || ([string match scan_out_gate_* [$inst getName]] && [regexp {^(AND)2} $master -> kind])} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
                }
            }
        }
    }
    return [list $pins $ports]
}

# CHAINS
# A chain is written as a line "chain INDEX LENGTH INVERSIONS", then one line for each
# flop from scan_in to scan_out with the inversions from scan_in to its QN and its
# name as the netlist spells it.
set handle [open $::env(SCAN_CHAINS) w]
set seen [dict create]
set broken 0
for {set chain 0} {$chain < 8} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    set end "scan_out\[$chain\]"
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        puts "scan_chains: chain $chain has no scan_in port net"
        incr broken
        continue
    }
    set net [$start getNet]
    set order {}
    set inversions 0
    set reached -1
    while {$net ne "NULL"} {
        lassign [forward $net $flops] pins ports
        foreach port $ports {
            if {[lindex $port 0] eq $end} {
                set reached [expr {$inversions + [lindex $port 1]}]
            }
        }
        if {[llength $pins] != 1} {
            break
        }
        lassign [lindex $pins 0] flop through
        set name [$flop getName]
        if {[dict exists $seen $name]} {
            puts "scan_chains: chain $chain loops at $name"
            incr broken
            break
        }
        dict set seen $name $chain
        # SDFH has only QN, the inverse of the captured SI.
        set inversions [expr {$inversions + $through + 1}]
        lappend order [list $inversions [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
        set net [[$flop findITerm QN] getNet]
    }
    if {![llength $order] || $reached < 0} {
        puts "scan_chains: chain $chain does not run from scan_in\[$chain\] to $end"
        incr broken
        continue
    }
    puts $handle "chain $chain [llength $order] $reached"
    foreach flop $order {
        puts $handle "[lindex $flop 0] [lindex $flop 1]"
    }
    puts "scan_chains: chain $chain has [llength $order] flops, [expr {$reached % 2 ? "inverting" : "not inverting"}]"
}
close $handle

set unchained [expr {[dict size $flops] - [dict size $seen]}]
if {$unchained} {
    puts "scan_chains: $unchained scan flops are on no chain"
    incr broken
}
if {$broken} {
    file delete $::env(SCAN_CHAINS)
    error "scan_chains: $broken faults in the chains of $::env(SCAN_ODB)"
}

# NETLIST
if {[info exists ::env(SCAN_NETLIST)] && $::env(SCAN_NETLIST) ne ""} {
    write_verilog $::env(SCAN_NETLIST)
}
