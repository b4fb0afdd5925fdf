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
