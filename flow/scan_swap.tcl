# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable, which drives the clock gates' test pins
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# Refuse registers that have no scan twin
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDF)} $name] && ![regexp {^DFFHQNx\d_ASAP7_75t_} $name]} {
        error "scan swap: [$inst getName] is a $name, which has no scan twin"
    }
}

# Replace each DFFHQN by the SDFH of the same drive and threshold. The masters
# differ in pins, so the register is made anew under its own name and place.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} {
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${threshold}"]
    if {$scan_master eq "NULL"} {
        error "scan swap: no SDFHx${drive}_ASAP7_75t_${threshold} for [$inst getName]"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# SI stays open until the chains are stitched by location after global placement
puts "scan swap: $swapped registers now scan flops, SE on [$scan_enable getName]"
