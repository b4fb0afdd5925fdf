source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# GLOBAL ROUTE ESTIMATE
# A throw-away global route of the placed design gives the congestion map that the
# halos and channel-mouth blockages are judged by. Nothing is written back.
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
global_route -allow_congestion -verbose -congestion_report_file $reports/3_congestion.rpt

# PICTURES
if {[gui::enabled]} {
    set die [$block getDieArea]
    set area {}
    foreach corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        lappend area [ord::dbu_to_microns $corner]
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -area $area -width 800 $reports/3_place.png
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_heatmap Routing rebuild
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -area $area -width 800 $reports/3_congestion.png
}
