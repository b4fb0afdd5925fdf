source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

source $::env(FLOW_DIR)/cts_sram.tcl

# LONG CLOCK WIRES
# In run R10 a leaf buffer of write-back slot gate 0 drove five flops about 50 um
# away, and the extracted clock-pin slew there was 128.5 ps at TT against the 60 ps
# limit, where the placement estimate had 64 ps. Clock wires longer than 40 um get
# a buffer; on the R10 tree this inserted 105 buffers in 81 nets and took the
# estimated worst clock-pin slew at TT from 64 ps to 33 ps.
# The SRAM leaf buffers above were made in the database, so the estimate is redone
# first (EST-0104 otherwise).
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40

# CLK_REG ROOT DELAY
# clk_reg has about 200 flops and gets a shallower tree than clk, while the two must
# share one insertion delay. Buffers are added at the clk_reg root until the mean
# register latencies at SS differ from the aim by less than half a buffer delay.
# The aim is not zero. The placement estimate puts the wide clk tree later than the
# routed layout does, while the clk_reg delay chain is mostly cell delay: from this
# estimate to the extracted final layout, clk less clk_reg fell by 18.8 ps in run R9
# and by 25.7 ps in run R10. clk is therefore left 20 ps later than clk_reg here.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::balance_aim 20.0
proc ::clock_offset {} {
    expr {[mean_clock_arrival clk slow] - [mean_clock_arrival clk_reg slow] - $::balance_aim}
}

set delay_cell BUFx4_ASAP7_75t_L
set root_net [$block findNet clk_reg]
set root_load [lindex [$root_net getITerms] 0]
lassign [[$root_load getInst] getLocation] root_x root_y
set location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

set offset [::clock_offset]
set start_offset $offset
utl::info FLW 912 "Mean latency of clk less clk_reg at SS before balancing: [format %.1f [expr {$offset + $::balance_aim}]] ps, aim [format %.1f $::balance_aim] ps."
set stage_delay 0
set stages 0
while {$offset > $stage_delay / 2 && $stages < 40} {
    set count 1
    if {$stages > 0} {
        set count [expr {max(1, round($offset / $stage_delay))}]
    }
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -net clk_reg -buffer_cell $delay_cell -location $location \
            -buffer_name clk_reg_delay_$stages -net_name clk_reg_delay_net_$stages
        incr stages
    }
    estimate_parasitics -placement
    set offset [::clock_offset]
    set stage_delay [expr {($start_offset - $offset) / $stages}]
    if {$stage_delay <= 0} {
        error "buffers at the clk_reg root add no latency"
    }
}
utl::info FLW 913 "Added $stages buffers at the clk_reg root ([format %.1f $stage_delay] ps each), clk less clk_reg [format %.1f [expr {$offset + $::balance_aim}]] ps at SS (aim [format %.1f $::balance_aim])."
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival, which exists only once the tree
# is built, so the SDC is sourced again.
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# SCAN ENABLE FREE FOR REPAIR
# The functional SDC holds scan_en at 0. It is released, as in the resize step, so
# that the repair also works on the paths that scan shift uses. test_mode stays at 0.
# Released, it lets the 500 ps bound on the reset ports run through the synchronizer
# bypass to every flop and output, a path of neither mode (-896 ps on the placed
# design), while shift holds both resets inactive.
unset_case_analysis [get_ports scan_en]

# TREE REPORT
set tree_report $reports/4_tree.rpt
set channel [open $tree_report w]
foreach clock {clk clk_reg} {
    foreach corner {slow fast} {
        puts $channel "mean register latency $clock $corner [format %.1f [mean_clock_arrival $clock $corner]]"
    }
}
foreach name $::sram_clock_pins {
    set vertex [lindex [[lindex [get_pins $name/clk] 0] vertices] 0]
    set latency [::clock_arrival::at_vertex $vertex rise]
    foreach corner {slow fast} {
        set value [sta::time_sta_ui [dict get $latency clk $corner]]
        puts $channel "SRAM latency $name $corner [format %.1f $value]"
    }
}
set buffers {}
foreach inst [$block getInsts] {
    foreach pattern {clkbuf_sram* clkbuf* clk_reg_delay* clkload*} {
        if {[string match $pattern [$inst getName]]} {
            dict incr buffers $pattern
            break
        }
    }
}
dict for {pattern count} $buffers {
    puts $channel "instances $pattern $count"
}
close $channel
report_clock_skew -setup >> $tree_report
report_clock_skew -hold >> $tree_report

# TIMING REPAIR
# Hold on the scan links is repaired to 10 ps instead of the 20 ps of every other
# path. In run R11, 6,454 of the 9,198 hold buffers sat on links into SI pins, and
# 5,294 of those links kept 10 ps or more at FF without their buffer.
set scan_inputs [get_pins -quiet */SI]
if {![llength $scan_inputs]} {
    error "no SI pins found for the scan-link hold margin"
}
set_false_path -hold -to $scan_inputs
repair_timing_helper
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
estimate_parasitics -placement

# REPORTS
report_worst_slack -max -digits 1 > $reports/4_repair_slack.rpt
report_tns -max -digits 1 >> $reports/4_repair_slack.rpt
report_worst_slack -min -digits 1 >> $reports/4_repair_slack.rpt
report_tns -min -digits 1 >> $reports/4_repair_slack.rpt
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -format end -group_path_count 20 \
        >> $reports/4_repair_slack.rpt
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/4_repair_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_repair_drv.rpt
