# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M8 and M9 straps are the block's supply pins. pdngen cannot stack vias from M6
# straight to M8, so sparse M7 straps under the M8 grid carry the vias between them.
# In run R10 the grid had M7, M8 and M9 at 21.6 um and sign-off measured 5.66% drop
# on VDD. On that layout with only the grid redrawn, M8 and M9 at 7.2 um and M7 at
# 10.8 um took the average drop from 12.4 to 1.3 mV; signal routing stops at M7,
# whose global-route usage was 4.4%.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 4.6
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 2.0
# The rails of M1 and M2 lie on top of each other, and the default array puts a via
# about every 0.06 um along them, 4.3 million in all. With one every 1 um the router
# held 14 GB instead of 24 GB at a fifth of its first pass on R10.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {1.0 1.0}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the V6 and V8 spacing rules, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The macros carry their supply as M4 rails across their full width. M5 straps
# inside each macro tie the rails to the core M6 straps, and stay 1 um clear of the
# macro edges, where the rails end.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_2048x39} \
    -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# TAG MACRO GRID
# The tag macros are 5.5 um wide, so the 4 um pitch leaves one strap per rail on
# each, and sign-off puts a macro's whole current on one node of its rails. On the
# R10 layout with the core grid above, the tag macro node was the worst point of
# the grid; M5 straps every 0.768 um over the tag macros took it from 1.89% to
# 1.61% of VDD.
define_pdn_grid -name tag_sram -voltage_domains CORE -macro \
    -cells {fakeram7_64x21} \
    -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid tag_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.768 -offset 0.6
add_pdn_connect -grid tag_sram -layers {M4 M5}
add_pdn_connect -grid tag_sram -layers {M5 M6}
