set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set model $::env(VIEWS_MODEL)
set tolerance $::env(VIEWS_TOLERANCE_PS)
source $::env(FLOW_DIR)/views_common.tcl

# HARNESS
# The model alone under a top of the same ports, with the block's drivers and loads
# and the clocks straight at its pins, as the chip's timing would see it. The
# instance is linked through the LEF abstract, so its pins must match the model's.
read_lef $::env(TECH_LEF)
read_lef $out/hmb_engine.lef
set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
foreach lib $::env([dict get $lists $corner]) {
    read_liberty $lib
}
read_liberty $model
read_verilog $out/harness.v
link_design hmb_engine_harness
read_sdc $out/harness_$corner.sdc

# BLOCK FIGURES
set block {}
set port_clocks {}
set file [open $out/block_$corner.txt]
foreach line [split [string trim [read $file]] \n] {
    switch -- [lindex $line 0] {
        output {
            lassign $line kind port launch latest earliest
            dict set block [list output $port $launch] [list $latest $earliest]
            set clock $launch
        }
        input {
            lassign $line kind port clock capture margin
            dict set block [list input $port $capture] [list $margin]
        }
        default {
            error "unreadable line in block_$corner.txt: $line"
        }
    }
    dict set port_clocks $port $clock
}
close $file
if {![dict size $block]} {
    error "block_$corner.txt holds no figures"
}

# PORT WIRES
set wires {}
set file [open $out/wires_$corner.txt]
foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        error "unreadable line in wires_$corner.txt: $line"
    }
    dict set wires [lindex $line 0] [lindex $line 1]
}
close $file

# MODEL FIGURES
set figures {}
foreach line [port_figures $port_clocks] {
    if {[lindex $line 0] eq "output"} {
        dict set figures [list output [lindex $line 1] [lindex $line 2]] [lindex $line 3]
    } else {
        dict set figures [list input [lindex $line 1] [lindex $line 3]] [lindex $line 4]
    }
}

# COMPARISON
# Groups by interface, with the largest difference and the port where it is. A setup
# requirement at an input may come out larger in the model by its port wire's delay
# on top of the tolerance, because the model times that wire from an ideal ramp.
proc group_of {key} {
    lassign $key kind port clock
    regsub {^(m_axi|s_axil|client\d|scan)_.*} $port {\1} group
    regsub {\[\d+\]$} $group "" group
    if {$kind eq "output"} {
        return "$group out ($clock)"
    }
    return "$group in ($clock)"
}
set failures {}
set wire_limited {}
set groups {}
dict for {key values} $block {
    set group [group_of $key]
    if {![dict exists $figures $key]} {
        lappend failures "[lrange $key 1 end]: the model has no [lindex $key 0] figure"
        continue
    }
    set value [lindex $values 0]
    set modelled [dict get $figures $key]
    set difference [expr {$modelled - $value}]
    set limit $tolerance
    if {[lindex $key 0] eq "input"} {
        set port [lindex $key 1]
        if {![dict exists $wires $port]} {
            error "no port wire for input $port in wires_$corner.txt"
        }
        set wire [dict get $wires $port]
        if {$difference > 0} {
            set limit [expr {$tolerance + $wire}]
        }
        if {$difference > $tolerance && $difference <= $limit} {
            lappend wire_limited "[lrange $key 1 end]: model [format %.2f $modelled] ps, block $value ps, port wire $wire ps"
        }
    }
    if {abs($difference) > $limit} {
        lappend failures "[lrange $key 1 end]: model [format %.2f $modelled] ps, block $value ps"
    }
    if {![dict exists $groups $group]} {
        dict set groups $group [dict create ports 0 worst 0.0 worst_port "" largest -1e9 largest_port "" spread 0.0]
    }
    dict with groups $group {
        incr ports
        if {abs($difference) >= abs($worst)} {
            set worst $difference
            set worst_port [lindex $key 1]
        }
        if {$value > $largest} {
            set largest $value
            set largest_port [lindex $key 1]
        }
        if {[lindex $key 0] eq "output" && [lindex $values 1] ne ""} {
            set spread [expr {max($spread, $value - [lindex $values 1])}]
        }
    }
}
dict for {key value} $figures {
    if {![dict exists $block $key]} {
        lappend failures "[lrange $key 1 end]: the model has a [lindex $key 0] figure that the block lacks"
    }
}

set lines {}
lappend lines "model check at $corner: [file tail $model] against the routed block"
lappend lines "figures in ps, without derates or uncertainty; difference = model - block, tolerance $tolerance ps"
lappend lines "an input's setup requirement may be larger in the model by its port wire's delay as well"
lappend lines [format "%-22s %5s  %-26s %8s  %-26s %8s %8s" group ports "largest figure at" block \
    "largest difference at" diff spread]
foreach group [lsort [dict keys $groups]] {
    dict with groups $group {
        set spread_text [expr {[string match "* out *" $group] ? [format %.2f $spread] : "-"}]
        lappend lines [format "%-22s %5d  %-26s %8.2f  %-26s %8.2f %8s" $group $ports $largest_port $largest \
            $worst_port $worst $spread_text]
    }
}
lappend lines "spread: latest minus earliest arrival at an output in the block; the model gives only the latest"
foreach figure $wire_limited {
    lappend lines "beyond the tolerance, within the port wire: $figure"
}
foreach failure $failures {
    lappend lines "VIEWS FAIL: $failure"
}
if {[llength $failures]} {
    lappend lines "model check at $corner: [llength $failures] of [dict size $block] figures differ"
} else {
    lappend lines "model check at $corner: all [dict size $block] figures agree"
}
set file [open $out/model_check_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures]} {
    exit 1
}
