# Correction stall on release 2.3's final layout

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

# Both modes at both corners, for the slack readings
set ::clock_tree_built 1
read_sdc -mode func $::env(ECO_SDC_FUNC)
read_sdc -mode shift $::env(ECO_SDC_SHIFT)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [concat $slow $macros]
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast $macros]
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_HOOKS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
eco_extraction_setup $rules

proc report_slacks {label} {
    puts "correction stall: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
eco_extract $rules
report_slacks before
set start_cells [llength [$block getInsts]]
set start_nets [llength [$block getNets]]

# Follow the edits, so that global routing updates the nets they touch. The change's
# wires stay on M2 to M5, so that the masks of V5 and above stay release 2.3's.
set_routing_layers -signal M2-M4
global_route -start_incremental

# The net on a pin, found by query
proc net_of {pin} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq "" || [get_full_name $net] eq ""} {
        error "correction stall: $pin is on no net"
    }
    return [get_full_name $net]
}

# Spare outputs that the change may load, one instance/pin a line
set listed {}
set handle [open $::env(SPARE_USED)]
foreach line [split [read $handle] "\n"] {
    set entry [string trim [lindex [split $line "#"] 0]]
    if {$entry ne ""} {
        lappend listed $entry
    }
}
close $handle
set loaded {}
set lost {}
set branch_only {}

# Move a spare input from its module's tie net to a design net
set touched {}
set moved 0
proc take_input {pin net} {
    if {![regexp {^(spare_[a-z]+_\d\d)_} $pin -> module]} {
        error "correction stall: $pin is not a spare's pin"
    }
    set tie [net_of ${module}_tielo/L]
    set old [net_of $pin]
    if {$old ne $tie} {
        error "correction stall: $pin is on $old, not on its module's tie net $tie"
    }
    disconnect_pin $old $pin
    connect_pin $net $pin
    lappend ::touched $old $net
    lappend ::lost $old
    incr ::moved
    foreach driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
        set name [get_full_name $driver]
        if {[string match spare_*_sdfh?/QN $name]} {
            lappend ::loaded $name
        }
    }
    puts "correction stall: $pin from $old to $net"
}

# The module's high tie, on a new net at its first use
proc tie_high {module} {
    set pin ${module}_tiehi/H
    set net ${module}_tiehi_net
    if {[[[$::block findInst ${module}_tiehi] findITerm H] getNet] eq "NULL"} {
        make_net $net
        connect_pin $net $pin
        lappend ::touched $net
        lappend ::loaded $pin
        puts "correction stall: $pin drives $net"
    }
    return $net
}

# A new net from a spare output
proc drive {pin net} {
    if {[[[$::block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet] ne "NULL"} {
        error "correction stall: $pin already drives a net"
    }
    make_net $net
    connect_pin $net $pin
    lappend ::touched $net
    lappend ::loaded $pin
    puts "correction stall: $pin drives $net"
    return $net
}

# Move a design pin from its net to another, keeping the old net's driver
proc move_pin {pin net} {
    set old [net_of $pin]
    disconnect_pin $old $pin
    connect_pin $net $pin
    lappend ::touched $old $net
    lappend ::lost $old
    puts "correction stall: $pin from $old to $net"
}

# Gain the post flag on a design pin: NOR of the pin's old net and the flag,
# then an inverter to the pin
proc gain_post {pin nor a b inverter a_inv y_inv name} {
    set old [net_of $pin]
    take_input $nor/$a $old
    take_input $nor/$b $::post_net($nor)
    set low [drive $nor/Y ${name}_n]
    take_input $inverter/$a_inv $low
    set high [drive $inverter/$y_inv $name]
    move_pin $pin $high
    return $high
}

# The patch, by name: the trial takes one gate and one register of the ingress head's
# module into use, on the correction entry's valid flag
switch -- $::env(STALL_PATCH) {
    trial {
        set module spare_ingress_05
        set entry_valid_n [net_of {u_ingress.cor_entry_valid[1]$_DFF_P_/QN}]
        take_input ${module}_nand2_0/A $entry_valid_n
        take_input ${module}_nand2_0/B [tie_high $module]
        set entry_valid [drive ${module}_nand2_0/Y ${module}_entry_valid]
        take_input ${module}_sdfh0/D $entry_valid
    }
    stall {
        # Taps are register outputs or nets with setup slack, each routed on M2 to M5 in
        # release 2.3, so that rerouting them changes no upper layer

        # Read-out at column 0 of the load's tile: both buffers busy, read on the load's parity
        take_input spare_expander_00_xnor2/A [net_of {_67639_/Y}]
        take_input spare_expander_00_xnor2/B [net_of {rebuffer1725/Y}]
        set same_parity [drive spare_expander_00_xnor2/Y stall_same_parity]
        take_input spare_expander_00_nand3/A [net_of {_45614_/Y}]
        take_input spare_expander_00_nand3/B [net_of {_45615_/Y}]
        take_input spare_expander_00_nand3/C $same_parity
        set load_waits_n [drive spare_expander_00_nand3/Y stall_load_waits_n]

        # Read-out full: gather, stage 1 and stage 2 all hold a word; stage 2's flag comes
        # from a copy loaded from its data input, since the flag's own output has no
        # slack for another load
        take_input spare_expander_01_nor3/A [net_of {u_expander.gather_full$_DFFE_PP_/QN}]
        take_input spare_expander_01_nor3/B [net_of {u_expander.stage1_valid$_DFFE_PP_/QN}]
        take_input spare_expander_01_sdfh0/D [net_of {u_expander.stage2_valid$_DFFE_PP_/D}]
        take_input spare_expander_01_nor3/C [net_of spare_expander_01_sdfh0/QN]
        set readout_full [drive spare_expander_01_nor3/Y stall_readout_full]

        # Refused by the reorder: a copy of its ready flag, loaded from the flag's data
        # input in a register whose clock leaf leaves the branch the flag's margin; the
        # flag's output has no slack for another load
        take_input spare_sequencer_06_sdfh0/D [net_of {u_reorder.lbl_ready_q$_DFF_P_/D}]
        take_input spare_sequencer_06_buf0/A [net_of spare_sequencer_06_sdfh0/QN]
        set refused [drive spare_sequencer_06_buf0/Y stall_refused]
        take_input spare_expander_01_nand2_0/A $readout_full
        take_input spare_expander_01_nand2_0/B $refused
        set full_refused_n [drive spare_expander_01_nand2_0/Y stall_full_refused_n]

        # Blocked read-out, registered beside it and buffered toward the ingress
        take_input spare_expander_00_nor2_0/A $load_waits_n
        take_input spare_expander_00_nor2_0/B $full_refused_n
        set blocked [drive spare_expander_00_nor2_0/Y stall_blocked_next]
        take_input spare_expander_00_sdfh0/D $blocked
        take_input spare_expander_00_buf0/A [net_of spare_expander_00_sdfh0/QN]
        set blocked_n [drive spare_expander_00_buf0/Y stall_blocked_n]

        # Sequencer idle, from the buffered copy that runs to the ingress, registered
        # beside it and buffered on toward the detector
        set busy [net_of {load_slew7483/Y}]
        lappend ::branch_only $busy
        take_input spare_sequencer_08_inv0/A $busy
        take_input spare_sequencer_08_sdfh0/D [drive spare_sequencer_08_inv0/Y stall_idle_next]
        take_input spare_sequencer_08_buf0/A [net_of spare_sequencer_08_sdfh0/QN]
        set idle_n [drive spare_sequencer_08_buf0/Y stall_idle_n]

        # Stall state in the ingress: head waits, idle and blocked, FIFO and output empty
        set detector spare_ingress_07
        set high [tie_high $detector]
        take_input ${detector}_nor2_0/A [net_of {hold10697/Y}]
        take_input ${detector}_nor2_0/B [net_of {u_ingress.cor_entry_valid[1]$_DFF_P_/QN}]
        set head_waits [drive ${detector}_nor2_0/Y stall_head_waits]
        take_input ${detector}_nor2_1/A $idle_n
        take_input ${detector}_nor2_1/B $blocked_n
        set far_terms [drive ${detector}_nor2_1/Y stall_far_terms]
        take_input ${detector}_nand2_0/A [net_of spare_ingress_05_sdfh0/QN]
        take_input ${detector}_nand2_0/B [net_of {u_ingress.ins_valid$_DFF_P_/QN}]
        set fifo_busy [drive ${detector}_nand2_0/Y stall_fifo_busy]
        take_input ${detector}_nand2_1/A $head_waits
        take_input ${detector}_nand2_1/B $far_terms
        set terms_n [drive ${detector}_nand2_1/Y stall_terms_n]
        take_input ${detector}_aoi22_0/A1 $terms_n
        take_input ${detector}_aoi22_0/A2 $high
        take_input ${detector}_aoi22_0/B1 $fifo_busy
        take_input ${detector}_aoi22_0/B2 $high
        set state [drive ${detector}_aoi22_0/Y stall_state]
        take_input ${detector}_inv0/A $state
        set state_n [drive ${detector}_inv0/Y stall_state_n]

        # Filter: seen, then fired, each cleared by the core reset
        # Core reset, from a short branch of the reset tree, buffered toward the ingress
        take_input spare_ingress_06_buf0/A [net_of {rebuffer5654/Y}]
        set reset [drive spare_ingress_06_buf0/Y stall_reset]
        take_input ${detector}_aoi22_1/A1 $state_n
        take_input ${detector}_aoi22_1/A2 $high
        take_input ${detector}_aoi22_1/B1 $reset
        take_input ${detector}_aoi22_1/B2 $high
        take_input ${detector}_sdfh0/D [drive ${detector}_aoi22_1/Y stall_seen_next]
        take_input ${detector}_nor3/A $state_n
        take_input ${detector}_nor3/B [net_of ${detector}_sdfh0/QN]
        take_input ${detector}_nor3/C $reset
        take_input ${detector}_sdfh1/D [drive ${detector}_nor3/Y stall_fired_next]

        # Post flag beside the FIFO registers, off in reset and in scan shift, and
        # buffered toward the far pins
        set entry spare_ingress_05
        set live {u_ingress.ins_first_live[0]$_DFFE_PP_}
        take_input ${entry}_nor3/A [net_of ${detector}_sdfh1/QN]
        take_input ${entry}_nor3/B $reset
        take_input ${entry}_nor3/C [net_of $live/SE]
        set post [drive ${entry}_nor3/Y stall_post]
        take_input ${entry}_buf0/A $post
        set post_far [drive ${entry}_buf0/Y stall_post_far]

        # The first slot's live flag takes the flag through its scan input, since its
        # data input has no slack for another gate
        set entry_high [tie_high $entry]
        foreach nor {nor2_0 nor2_1 aoi22_0 aoi22_1} {
            set ::post_net(${entry}_$nor) $post
        }
        gain_post $live/SE ${entry}_nor2_0 A B ${entry}_inv0 A Y stall_first_live_select
        take_input ${entry}_aoi22_1/A2 $entry_high
        take_input ${entry}_aoi22_1/B2 $entry_high
        gain_post $live/SI ${entry}_aoi22_1 A1 B1 ${entry}_xnor2 A Y stall_first_live_scan

        # Error posted and FIFO valid gain the flag, the faster pair on the nearer miss
        gain_post {u_ingress.error_posted$_DFFE_PP_/D} ${entry}_nor2_1 A B ${entry}_inv1 A Y stall_error_posted
        take_input ${entry}_aoi22_0/A2 $entry_high
        take_input ${entry}_aoi22_0/B2 $entry_high
        take_input ${entry}_xor2/B $entry_high
        set entry_valid [gain_post {u_ingress.ins_entry_valid[0]$_DFF_P_/D} ${entry}_aoi22_0 A1 B1 ${entry}_xor2 A Y stall_entry_valid]

        # A copy of the FIFO valid flag for the detector, since the flag's own output
        # has no slack for another load
        take_input ${entry}_sdfh0/D $entry_valid

        # The first slot's clock gate opens through its test enable, and its marker gains the flag
        set ::post_net(spare_ingress_02_nor2_0) $post_far
        set ::post_net(spare_ingress_02_nor2_1) $post_far
        gain_post {u_ingress.u_ins_first_gate.u_cell/SE} spare_ingress_02_nor2_0 A B spare_ingress_02_inv0 A Y stall_first_gate_test
        gain_post {u_ingress.ins_first_marker$_DFF_P_/D} spare_ingress_02_nor2_1 A B spare_ingress_02_inv1 A Y stall_marker

        # Code bits 3 and 1 at the output registers
        set ::post_net(spare_hash_04_nor2_0) $post_far
        gain_post {u_ingress.ins_error_code[3]$_DFF_P_/D} spare_hash_04_nor2_0 A B spare_hash_04_inv0 A Y stall_code3
        set ::post_net(spare_sequencer_09_nor2_0) $post_far
        gain_post {u_ingress.ins_error_code[1]$_DFF_P_/D} spare_sequencer_09_nor2_0 A B spare_sequencer_09_inv0 A Y stall_code1
    }
    default {
        error "correction stall: no commands for the patch $::env(STALL_PATCH)"
    }
}

# Hold the loaded spare outputs to the list
set loaded [lsort -unique $loaded]
foreach pin $loaded {
    if {$pin ni $listed} {
        error "correction stall: $pin is loaded but $::env(SPARE_USED) does not list it"
    }
}
foreach pin $listed {
    if {$pin ni $loaded} {
        error "correction stall: $::env(SPARE_USED) lists $pin, which the change does not load"
    }
}
puts "correction stall: [llength $loaded] spare outputs loaded, as $::env(SPARE_USED) lists"

# Refuse a used gate whose inputs on the low tie fix its output: a NAND input, or both
# inputs of one of OAI22's OR groups
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_[a-z]+_\d\d)_(nand\d(?:_\d)?|oai22)$} $name -> module kind]} continue
    if {[[$inst findITerm Y] getNet] eq "NULL"} continue
    set low {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq "${module}_tie_net"} {
            lappend low [[$iterm getMTerm] getName]
        }
    }
    if {$kind ne "oai22" && [llength $low]} {
        error "correction stall: $name has $low on the low tie, so its output is constant"
    }
    if {$kind eq "oai22" && (("A1" in $low && "A2" in $low) || ("B1" in $low && "B2" in $low))} {
        error "correction stall: $name has a whole OR group on the low tie, so its output is constant"
    }
}

# Route the touched nets afresh, and only those. A net in branch_only gains a load
# and keeps its wiring, which runs on M6 and M7, so the router adds a branch to
# it; rerouting many such nets at once diverged (run record r24).
set touched [lsort -unique $touched]
foreach name $touched {
    if {$name in $::branch_only} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/correction_stall_route_drc.rpt -verbose 1
check_antennas

# Hold the cells and the fill as release 2.3 has them
set end_cells [llength [$block getInsts]]
if {$end_cells != $start_cells} {
    error "correction stall: $end_cells cells, release 2.3 has $start_cells"
}
puts "correction stall: $moved spare inputs moved, [expr {[llength [$block getNets]] - $start_nets}] nets made, [llength $touched] nets routed: $touched"

# Slack at the loads of the design nets that the patch touched
eco_extract $rules
report_slacks after
foreach name $touched {
    if {[string match spare_*_tie*_net $name]} continue
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
        puts [format "correction stall: %s on %s, setup %s hold %s" [get_full_name $pin] $name \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}
write_db $::env(ECO_OUT)
