# Correction order ECO on the release 1.0 layout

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

# Both modes hold scan_en constant, which would hide the new scan enable
# loads from the slew and load repair
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [concat $slow $macros]
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast $macros]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_HOOKS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
eco_extraction_setup $rules

# Report the worst paths and the issue path, which starts at the reorder status
eco_extract $rules
proc report_issue_path {label} {
    puts "eco1: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    foreach bit {0 1} {
        puts "eco1: issue path from ot_status\[$bit\] ($label)"
        report_checks -from [get_pins "u_reorder.ot_status\\\[$bit\\\]*/CLK"] -path_delay max -format end
    }
}
report_issue_path "before"

# Track the edits so that global routing updates the nets they touch
global_route -start_incremental

# Registers of the start by their RTL name, without the synthesis suffix
set registers [dict create]
set start_insts [$block getInsts]
foreach inst $start_insts {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base]} {
        dict set registers $base $inst
    }
}
puts "eco1: [llength $start_insts] instances, [dict size $registers] registers in the start"

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco1: no register $name in the start"
    }
    return [dict get $::registers $name]
}

proc pin_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: $name/$pin is not connected"
    }
    return $net
}

# Nets that the new logic reads, by the port of the patch netlist
set cut [dict create]
for {set bit 0} {$bit < 256} {incr bit} {
    dict set cut "head_data\[$bit\]" [pin_net "u_ingress.ins_second_data\[$bit\]" D]
}
for {set bit 0} {$bit < 6} {incr bit} {
    dict set cut "correction_beat_n\[$bit\]" [pin_net "u_ingress.correction_beat\[$bit\]" QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
    dict set cut "first_live_n\[$bit\]" [pin_net "u_ingress.ins_first_live\[$bit\]" QN]
}
dict set cut correction_beat0_next [pin_net {u_ingress.correction_beat[0]} D]
dict set cut config_start_next [pin_net u_ingress.cfg_start D]
dict set cut core_reset_n [pin_net u_reset_sync.core_reset_q QN]
dict set cut entry_second_valid_n [pin_net {u_ingress.ins_entry_valid[1]} QN]
dict set cut first_marker_n [pin_net u_ingress.ins_first_marker QN]
dict set cut word16_next [pin_net {u_ingress.ins_word[16]} D]
dict set cut {status_n[0]} [pin_net {u_reorder.ot_status[0]} QN]
dict set cut {status_n[1]} [pin_net {u_reorder.ot_status[1]} QN]
dict set cut issue_word16_n [pin_net {u_sequencer.issue_word[16]} QN]
dict set cut issue_evaluator_n [pin_net u_sequencer.issue_evaluator QN]
dict set cut issue_valid_n [pin_net u_sequencer.issue_valid QN]
dict set cut issue_marker_n [pin_net u_sequencer.issue_marker QN]
dict set cut issue_format_n [pin_net u_sequencer.issue_format QN]
for {set bit 1} {$bit <= 3} {incr bit} {
    dict set cut "code_next\[$bit\]" [pin_net "u_sequencer.execute_error_code\[$bit\]" D]
}

# Take test_mode behind its port buffer, as the reset gate does
set test_mode [[$block findBTerm test_mode] getNet]
set port_buffer [lindex [$test_mode getITerms] 0]
dict set cut test_mode [[[$port_buffer getInst] findITerm Y] getNet]

# Does a net reach the D pin of a register named like the pattern within depth cells?
proc reaches_register {net pattern depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            if {[[$iterm getMTerm] getName] eq "D" && [string match $pattern $name]} { return 1 }
            continue
        }
        if {$depth == 0} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                if {[reaches_register [$output getNet] $pattern [expr {$depth - 1}]]} { return 1 }
            }
        }
    }
    return 0
}

# Pick the one load of a net whose cell leads to the pattern's registers
proc lead_load {net pattern depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} continue
        set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        if {[reaches_register [$output getNet] $pattern $depth]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "eco1: [llength $found] loads of [$net getName] lead to $pattern"
    }
    return [lindex $found 0]
}

# Loads that the new logic takes over, found before any cell is added
set takeover [dict create]
dict set takeover word16_next_patched [list [[register {u_ingress.ins_word[16]}] findITerm D]]
for {set bit 1} {$bit <= 3} {incr bit} {
    dict set takeover "code_next_patched\[$bit\]" [list [[register "u_sequencer.execute_error_code\[$bit\]"] findITerm D]]
}
dict set takeover record16_n [list [lead_load [dict get $cut issue_word16_n] {u_egress.g_entry*.low?48?*} 2]]
dict set takeover format16_n [list [lead_load [pin_net {u_sequencer.decode_word[16]} QN] {u_sequencer.issue_format*} 3]]

# Every reader of the reorder status but the scan path reads the flagged status
foreach bit {0 1} {
    set loads {}
    foreach iterm [[dict get $cut "status_n\[$bit\]"] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        set inst [$iterm getInst]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [reaches_register [$output getNet] * 0]} {
                foreach far [[$output getNet] getITerms] {
                    if {[[$far getMTerm] getName] eq "SI"} {
                        error "eco1: status load [$inst getName] also feeds a scan input"
                    }
                }
            }
        }
        lappend loads $iterm
    }
    dict set takeover "status_n_patched\[$bit\]" $loads
    puts "eco1: status bit $bit has [llength $loads] functional loads"
}

# Read the patch netlist: cells with their pin connections
set patch_cells {}
set source [open $::env(ECO_LOGIC)]
set text [read $source]
close $source
foreach {- master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|[\w$]+)\s*\(([^;]*)\);} $text] {
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        lappend connections $pin [string trim $net]
    }
    lappend patch_cells [list [string trimleft $name \\] $master $connections]
}
set masters [llength [regexp -all -inline {\n\s*\w+_ASAP7_75t_\w+\s} $text]]
if {$masters != [llength $patch_cells]} {
    error "eco1: read [llength $patch_cells] of $masters cells of the patch netlist"
}
puts "eco1: [llength $patch_cells] cells in the patch netlist"

# Registers take their scan twin and the ingress's name
proc scan_twin {master} {
    return [string map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3} $master]
}

# Add the cells and their nets; a port of the patch names a net of the start
set new_insts {}
set new_flops {}
set new_registers [dict create]
set patch_nets [dict create]
set output_ports [dict keys $takeover]
proc patch_net {port} {
    if {[dict exists $::cut $port]} {
        return [dict get $::cut $port]
    }
    if {![dict exists $::patch_nets $port]} {
        set name "eco1_[string map {[ _ ] {} . _} [string trim $port _]]"
        dict set ::patch_nets $port [odb::dbNet_create $::block $name]
    }
    return [dict get $::patch_nets $port]
}

foreach cell $patch_cells {
    lassign $cell name master connections
    set is_flop [string match DFFHQN* $master]
    if {$is_flop} {
        set inst_name "u_ingress.[string map {\\ {} \[ \\\[ \] \\\]} $name]"
        set master [scan_twin $master]
    } else {
        set inst_name "eco1_[string trim $name _]"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    if {$inst eq "NULL"} {
        error "eco1: could not add $inst_name ($master)"
    }
    lappend new_insts $inst
    if {$is_flop} {
        lappend new_flops $inst
        regexp {^(.*)\$} [string map {\\ {}} $inst_name] -> base
        dict set new_registers $base $inst
    }
    foreach {pin net} $connections {
        if {$pin eq "CLK" && $is_flop} continue
        [$inst findITerm $pin] connect [patch_net $net]
    }
}
puts "eco1: [llength $new_insts] cells added, [llength $new_flops] of them registers"

# Hand the taken-over loads to the new drivers
dict for {port loads} $takeover {
    set net [patch_net $port]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# Clock each register from the leaf of a neighbour on the same clock, and place it there
proc neighbour_of {flop} {
    set name [string map {\\ {}} [$flop getName]]
    if {[regexp {corrections\[(\d+)\]} $name -> bit]} {
        return [register "u_ingress.correction_beat\[[expr {$bit % 6}]\]"]
    }
    if {[string match *correction_closed* $name]} {
        return [register {u_ingress.correction_beat[0]}]
    }
    if {[regexp {ins_(first|second)_order\[(\d+)\]} $name -> entry slot]} {
        return [register "u_ingress.ins_${entry}_data\[[expr {32 * $slot + 16}]\]"]
    }
    error "eco1: no neighbour for $name"
}

foreach flop $new_flops {
    set neighbour [neighbour_of $flop]
    foreach pin {CLK SE} {
        [$flop findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    lassign [$neighbour getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
}

# Place the logic at the mean of what it connects to, in a few passes
proc neighbour_locations {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            lappend points [$other_inst getLocation]
        }
    }
    return $points
}

for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $new_insts {
        if {[lsearch -exact $new_flops $inst] >= 0} continue
        set points [neighbour_locations $inst]
        if {[llength $points] == 0} continue
        set sum_x 0
        set sum_y 0
        foreach point $points {
            lassign $point x y
            incr sum_x $x
            incr sum_y $y
        }
        $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}

foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco1: [$inst getName] has no neighbour with a place"
    }
}

# Scan chains as they stand, each link from a register output to the next scan input
proc next_scan_input {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list $iterm $iterm]
        }
    }
    if {$depth == 0} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set found [next_scan_input [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne {}} {
            return [list $iterm [lindex $found 1]]
        }
    }
    return {}
}

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set links {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[set found [next_scan_input $net 12]] ne {}} {
        lassign $found first_load scan_input
        set flop [$scan_input getInst]
        lappend links [list $net $first_load $flop]
        set net [[$flop findITerm QN] getNet]
    }
    lappend chains $links
    puts "eco1: chain $chain has [llength $links] registers"
}

# Chains 1 to 15 hold 833 registers behind an inverter and chain 0 holds 834.
# The 26 new registers go in as eleven pairs and four singles, so every chain
# ends with 834 or 835, and each single brings its own inverter so that no
# scan output changes polarity.
proc new_register {name} {
    if {![dict exists $::new_registers $name]} {
        error "eco1: the patch netlist has no register $name"
    }
    return [dict get $::new_registers $name]
}
set segments {}
foreach group {first second} {
    for {set slot 0} {$slot < 8} {incr slot 2} {
        lappend segments [list [new_register "u_ingress.ins_${group}_order\[$slot\]"] \
            [new_register "u_ingress.ins_${group}_order\[[expr {$slot + 1}]\]"]]
    }
}
for {set bit 0} {$bit < 6} {incr bit 2} {
    lappend segments [list [new_register "u_ingress.corrections\[$bit\]"] [new_register "u_ingress.corrections\[[expr {$bit + 1}]\]"]]
}
for {set bit 6} {$bit < 9} {incr bit} {
    lappend segments [list [new_register "u_ingress.corrections\[$bit\]"]]
}
lappend segments [list [new_register u_ingress.correction_closed]]
if {[llength [concat {*}$segments]] != [llength $new_flops]} {
    error "eco1: the scan segments hold [llength [concat {*}$segments]] of [llength $new_flops] new registers"
}

# Each of chains 1 to 15 takes one segment. Closest pairs of a segment and a
# register of a free chain go first, preferring one behind the same clock leaf.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    set d [expr {abs($ax - $bx) + abs($ay - $by)}]
    if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
        set d [expr {$d + 20000}]
    }
    return $d
}
set candidates {}
set index 0
foreach segment $segments {
    for {set chain 1} {$chain < 16} {incr chain} {
        foreach link [lrange [lindex $chains $chain] 0 end-1] {
            lappend candidates [list [distance [lindex $segment 0] [lindex $link 2]] $index $chain $link]
        }
    }
    incr index
}
set pairs_left 11
set singles_left 4
set placed_segments {}
set used_chains {}
foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate - index chain link
    if {[dict exists $placed_segments $index] || [lsearch $used_chains $chain] >= 0} continue
    set size [llength [lindex $segments $index]]
    if {$size == 2 && $pairs_left == 0 || $size == 1 && $singles_left == 0} continue
    dict set placed_segments $index [list $chain $link]
    lappend used_chains $chain
    if {$size == 2} { incr pairs_left -1 } else { incr singles_left -1 }
}
if {[dict size $placed_segments] != [llength $segments]} {
    error "eco1: only [dict size $placed_segments] of [llength $segments] scan segments found a chain"
}

set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set inverters 0
dict for {index choice} $placed_segments {
    set segment [lindex $segments $index]
    set size [llength $segment]
    lassign $choice chain link
    lassign $link - - after

    # Cut the link behind the chosen register and thread the segment into it
    set out_net [[$after findITerm QN] getNet]
    set rest [lindex [next_scan_input $out_net 12] 0]
    $rest disconnect
    set net $out_net
    foreach flop $segment {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    if {$size == 1} {
        set inverter [odb::dbInst_create $block $inverter_master "eco1_scan_inverter_$chain"]
        lappend new_insts $inverter
        incr inverters
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block "eco1_scan_$chain"]
        [$inverter findITerm Y] connect $net
        lassign [[lindex $segment 0] getLocation] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
    }
    $rest connect $net
    puts "eco1: chain $chain takes [join [lmap flop $segment {$flop getName}] {, }] after [$after getName]"
}
puts "eco1: $inverters scan inverters"

# Tie the new cells to the supplies and give them legal sites; the start stays where it is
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
puts "eco1: [llength $new_insts] new cells placed"

# Route what the edits touched
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco1_route_drc.rpt -verbose 1

# Repair setup and hold with release 1.0's margins. The start's cells are
# held as they are, so only new cells and buffers on nets change.
foreach inst $start_insts {
    $inst setDoNotTouch 1
}
set setup_margin 5.0
set hold_margin 8.0
eco_repair $setup_margin $hold_margin $rules
foreach inst $start_insts {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Fill the rows again and tie every new cell to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_extract $rules
report_issue_path "after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(ECO_OUT)
