# Spare cells on release 2.2's final layout

# Both corners, SRAMs last; the SRAMs have one view for both
set macro_count $::env(ECO_MACRO_LIBS)
set macros [lrange $::env(ECO_LIBS_SLOW) end-[expr {$macro_count - 1}] end]
set slow [lrange $::env(ECO_LIBS_SLOW) 0 end-$macro_count]
set fast [lrange $::env(ECO_LIBS_FAST) 0 end-$macro_count]
foreach lib [concat $slow $fast $macros] {
    read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Both modes at both corners, so that hold in scan shift is repaired too
set ::clock_tree_built 1
read_sdc -mode func $::env(ECO_SDC_FUNC)
read_sdc -mode shift $::env(ECO_SDC_SHIFT)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [concat $slow $macros]
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast $macros]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_HOOKS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
eco_extraction_setup $rules

# Worst slacks
proc report_slacks {label} {
    puts "spare cells: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
eco_extract $rules
report_slacks before

# The module: role, master and the input pins tied low
set module_cells {
    sdfh0   SDFHx1  {D}
    sdfh1   SDFHx1  {D}
    nand2_0 NAND2x1 {A B}
    nand2_1 NAND2x1 {A B}
    nor2_0  NOR2x1  {A B}
    nor2_1  NOR2x1  {A B}
    nand3   NAND3x1 {A B C}
    nor3    NOR3x1  {A B C}
    aoi22_0 AOI22x1 {A1 A2 B1 B2}
    aoi22_1 AOI22x1 {A1 A2 B1 B2}
    oai22   OAI22x1 {A1 A2 B1 B2}
    xor2    XOR2x1  {A B}
    xnor2   XNOR2x1 {A B}
    inv0    INVx2   {A}
    inv1    INVx2   {A}
    buf0    BUFx4   {A}
    buf1    BUFx4   {A}
    tielo   TIELOx1 {}
    tiehi   TIEHIx1 {}
}

# Read the plan: one module a line
set plan {}
set handle [open $::env(SPARE_PLAN)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lappend plan [split $line "\t"]
}
close $handle
puts "spare cells: [llength $plan] modules in the plan"

# Track the edits so that global routing updates the nets they touch
global_route -start_incremental
set start_insts [$block getInsts]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "spare cells: no instance $name"
    }
    return $inst
}
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "spare cells: no net $name"
    }
    return $net
}

# Add each module at its centre, tie its inputs, clock its registers and put them into their link
set new_insts {}
set touched_nets {}
set scan_nets {}
foreach entry $plan {
    lassign $entry module unit x y clock_name chain source_name link_name enable_name
    set clock_net [find_net $clock_name]
    set link [find_inst $link_name]
    set link_si [$link findITerm SI]
    set link_net [$link_si getNet]
    set scan_enable [find_net $enable_name]
    set offset [expr {-5.0}]
    set cells [dict create]
    foreach {role master_name pins} $module_cells {
        set master [$db findMaster ${master_name}_ASAP7_75t_L]
        if {$master eq "NULL"} {
            error "spare cells: no master ${master_name}_ASAP7_75t_L"
        }
        set inst [odb::dbInst_create $block $master ${module}_$role]
        $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [$master getWidth] / double($dbu)}]
        dict set cells $role $inst
        lappend new_insts $inst
    }

    # Tie every gate input and both D pins to the module's own tie cell
    set tie_net [odb::dbNet_create $block ${module}_tie_net]
    [[dict get $cells tielo] findITerm L] connect $tie_net
    foreach {role master_name pins} $module_cells {
        foreach pin $pins {
            [[dict get $cells $role] findITerm $pin] connect $tie_net
        }
    }

    # Clock and scan enable from the nets the plan names
    set first [dict get $cells sdfh0]
    set second [dict get $cells sdfh1]
    foreach register [list $first $second] {
        [$register findITerm CLK] connect $clock_net
        [$register findITerm SE] connect $scan_enable
    }

    # link net -> first SI, first QN -> second SI, second QN -> the link's SI
    $link_si disconnect
    [$first findITerm SI] connect $link_net
    set middle_net [odb::dbNet_create $block ${module}_scan_net]
    [$first findITerm QN] connect $middle_net
    [$second findITerm SI] connect $middle_net
    set out_net [odb::dbNet_create $block ${module}_scan_out_net]
    [$second findITerm QN] connect $out_net
    $link_si connect $out_net

    lappend touched_nets $tie_net $clock_net $scan_enable $link_net $middle_net $out_net
    lappend scan_nets $link_net $middle_net $out_net
    puts "spare cells: $module ($unit) at $x $y, clock $clock_name, scan enable [$scan_enable getName], chain $chain link $source_name -> $link_name"
}
puts "spare cells: [llength $new_insts] cells added"

# Legalize the new cells into free sites with every start cell locked
global_connect
remove_fillers
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set start_insts [lmap inst [$block getInsts] {expr {[dict exists $new_names [$inst getName]] ? [continue] : $inst}}]
set locked {}
foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose

# Where each module landed, and its largest move
set largest 0
foreach inst $new_insts {
    lassign [$inst getLocation] lx ly
    set name [$inst getName]
    regexp {^(spare_.*_\d\d)_} $name -> module
    dict lappend landed $module [list $lx $ly]
}
foreach entry $plan {
    lassign $entry module unit x y
    set sx 0
    set sy 0
    set points [dict get $landed $module]
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set cx [expr {$sx / double([llength $points]) / $dbu}]
    set cy [expr {$sy / double([llength $points]) / $dbu}]
    puts [format "spare cells: %s landed at %.2f %.2f, %.2f um from its planned centre" $module $cx $cy \
        [expr {abs($cx - $x) + abs($cy - $y)}]]
}

# Route the nets whose pins changed afresh
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/spare_cells_route_drc.rpt -verbose 1
eco_extract $rules
report_slacks "after routing"

# Repair hold on the new scan nets alone, with release 2.2's margins: every
# other net and every start cell are held as they are
set repair_nets [dict create]
foreach net $scan_nets {
    dict set repair_nets [$net getName] 1
}
set held_nets 0
foreach net [$block getNets] {
    if {![dict exists $repair_nets [$net getName]]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
foreach inst $start_insts {
    $inst setDoNotTouch 1
}
foreach inst $new_insts {
    $inst setDoNotTouch 1
}
puts "spare cells: repair on [dict size $repair_nets] scan nets, $held_nets held"
set setup_margin 2.0
set hold_margin 8.0
eco_repair $setup_margin $hold_margin $rules
foreach inst [concat $start_insts $new_insts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Give back setup that the spares' clock stubs took: along each path short of the aim, the first
# cell that has one takes the next faster threshold of the same footprint, in place. Paths from
# the input ports are left to the ingress tuning stage, which holds their hold window too.
proc faster_threshold {master} {
    if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} { return $faster }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} { return $faster }
    return ""
}
eco_extract $rules
set setup_aim $::env(SPARE_SETUP_AIM)
set swaps 0
for {set round 1} {$round <= 40} {incr round} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $setup_aim] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} continue
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP|fakeram)} $master] || [string match spare_* [$inst getName]]} continue
            set faster [faster_threshold $master]
            if {$faster eq ""} continue
            $inst swapMaster [$db findMaster $faster]
            puts [format "spare cells: setup %.1f ps to %s: %s %s -> %s" [get_property $path slack] \
                [get_full_name [get_property $path endpoint]] [$inst getName] $master $faster]
            incr swaps
            incr swapped
            break
        }
    }
    if {$swapped == 0} break
}
puts "spare cells: $swaps threshold swaps for setup"
report_slacks "after threshold swaps"

# Fill the rows again and tie every new cell to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_extract $rules
report_slacks after
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(ECO_OUT)
