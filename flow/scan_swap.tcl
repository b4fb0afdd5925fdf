source $::env(FLOW_DIR)/setup.tcl

# SCAN FLOPS
# OpenROAD has no scan_replace for ASAP7, so each DFFHQN is rebuilt as the SDFH of
# the same drive and Vt under the same name. SE joins scan_en here, and SI stays
# open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        error "no scan flop SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $term] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
        puts "scan: [$inst getName] ([$master getName]) has no scan twin"
        incr plain
    }
}
puts "scan: $swapped flops replaced by scan flops, $plain left without scan"
if {$plain} {
    error "every flop must be a scan flop"
}
