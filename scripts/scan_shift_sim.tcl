#!/usr/bin/env tclsh
# Scan shift simulation

set chain_count 16
set cell_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] \
    platforms asap7 verilog stdcell]
set macro_dir macros
set case_dir tests/cases
set work_dir build/dft/scan_sim
set netlist_file ""
set shown 8

proc usage {} {
    puts "usage: scan_shift_sim.tcl NETLIST \[--work DIR\] \[--cells DIR\] \[--macros DIR\] \[--cases DIR\]"
    exit 2
}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

proc some {names} {
    set head [lrange $names 0 [expr {$::shown - 1}]]
    set rest [expr {[llength $names] - [llength $head]}]
    return "[join $head {, }][expr {$rest > 0 ? " and $rest more" : ""}]"
}

proc stop {text} {
    puts "scan shift: $text"
    puts "scan shift: FAIL"
    exit 1
}

# Read the options
for {set index 0} {$index < $argc} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
        --work   { set work_dir [lindex $argv [incr index]] }
        --cells  { set cell_dir [lindex $argv [incr index]] }
        --macros { set macro_dir [lindex $argv [incr index]] }
        --cases  { set case_dir [lindex $argv [incr index]] }
        default {
            if {[string match -* $word] || $netlist_file ne ""} { usage }
            set netlist_file $word
        }
    }
}
if {$netlist_file eq ""} { usage }
if {![file readable $netlist_file]} { stop "cannot read the netlist $netlist_file" }

# Take the kit's cell models and its empty physical cells, which a netlist
# written with fill and taps needs
set cell_models [lsort [glob -nocomplain -directory $cell_dir asap7sc7p5t_*.v]]
if {[file exists [file join $cell_dir empty.v]]} {
    lappend cell_models [file join $cell_dir empty.v]
}
set macro_models [lsort [glob -nocomplain -directory $macro_dir *.v]]
if {![llength $cell_models]} { stop "no cell models in $cell_dir" }
foreach name {scan_shift_tb.sv scan_flop_delay.v} {
    if {![file readable [file join $case_dir $name]]} { stop "no [file join $case_dir $name]" }
}
set failures {}

# Strip the escape and its closing space from a name
proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

# Collect the output pins of every cell and macro model
proc read_outputs {file_name} {
    set handle [open $file_name]
    set text [read $handle]
    close $handle
    foreach chunk [split [string map {endmodule \x01} $text] \x01] {
        if {![regexp {\mmodule\s+(\w+)} $chunk -> module]} continue
        foreach {-> declaration} [regexp -all -inline {\moutput\s+([^;]+);} $chunk] {
            regsub -all {\m(reg|wire|logic)\M|\[[^\]]*\]} $declaration {} declaration
            foreach pin [split $declaration ,] {
                dict set ::outputs $module [string trim $pin] 1
            }
        }
    }
}
set outputs {}
foreach file_name [concat $cell_models $macro_models] {
    read_outputs $file_name
}
puts "scan shift: output pins of [dict size $outputs] cell and macro models"

# Read the netlist
puts "scan shift: reading $netlist_file"
set handle [open $netlist_file]
set text [read $handle]
close $handle
if {[regexp -all {\mmodule\s} $text] != 1} {
    stop "$netlist_file must hold exactly one flat module"
}
set instance_count 0
set alias {}
set scan_flops {}
set other_registers {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(module|input|output|inout|wire|endmodule)\M} $statement]} continue
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
        dict set alias [net_name $left] [net_name $right]
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance body]} continue
    set instance [net_name $instance]
    set master_of($instance) $master
    incr instance_count
    set model [regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R}]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
        set net [string trim $net]
        if {$net eq ""} continue
        set pin_net($instance,$pin) [net_name $net]
        if {[dict exists $outputs $model $pin]} {
            foreach bit [split [string trim $net "{} "] ,] {
                set driver([net_name $bit]) [list $instance $pin]
            }
        }
    }
    if {[string match SDF* $master]} {
        lappend scan_flops $instance
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend other_registers $instance
    }
}
puts "scan shift: $instance_count instances, [llength $scan_flops] scan flops"

# Value of a gate's output from its inputs' values, each 0, 1 or x, for the gates
# that a metal change can put on a chain
proc gate_function {master values} {
    dict with values {}
    switch -regexp -- $master {
        {^(INV|CKINV)} { return [expr {!$A}] }
        {^(BUF|HB)} { return $A }
        {^NOR2} { return [expr {!($A || $B)}] }
        {^NOR3} { return [expr {!($A || $B || $C)}] }
        {^NAND2} { return [expr {!($A && $B)}] }
        {^NAND3} { return [expr {!($A && $B && $C)}] }
        {^AOI22} { return [expr {!(($A1 && $A2) || ($B1 && $B2))}] }
        {^OAI22} { return [expr {!(($A1 || $A2) && ($B1 || $B2))}] }
        {^XOR2} { return [expr {$A != $B}] }
        {^XNOR2} { return [expr {$A == $B}] }
        {^OR2} { return [expr {$A || $B}] }
        {^AND2} { return [expr {$A && $B}] }
    }
    return x
}

proc gate_inputs {master} {
    switch -regexp -- $master {
        {^(INV|CKINV|BUF|HB)} { return A }
        {^(NOR2|NAND2|XOR2|XNOR2|OR2|AND2)} { return {A B} }
        {^(NOR3|NAND3)} { return {A B C} }
        {^(AOI22|OAI22)} { return {A1 A2 B1 B2} }
    }
    return {}
}

# Evaluate a gate over every value of its unknown inputs: one value, or x
proc settle {master values} {
    set open {}
    dict for {pin value} $values {
        if {$value eq "x"} { lappend open $pin }
    }
    set seen {}
    for {set code 0} {$code < (1 << [llength $open])} {incr code} {
        set trial $values
        foreach pin $open bit [lrange [split [format %08b $code] ""] end-[expr {[llength $open] - 1}] end] {
            if {$pin ne ""} { dict set trial $pin $bit }
        }
        dict set seen [gate_function $master $trial] 1
    }
    return [expr {[dict size $seen] == 1 ? [lindex [dict keys $seen] 0] : "x"}]
}

# Value of a net in scan shift, with scan_en, test_mode and rst_n at 1 as the shift
# test holds them: 0, 1 or x
set shift_ports {scan_en 1 test_mode 1 rst_n 1}
proc shift_value {net {depth 0}} {
    if {[info exists ::shift_known($net)]} { return $::shift_known($net) }
    set value x
    if {[dict exists $::shift_ports $net]} {
        set value [dict get $::shift_ports $net]
    } elseif {$net in {1'b0 1'h0}} {
        set value 0
    } elseif {$net in {1'b1 1'h1}} {
        set value 1
    } elseif {[dict exists $::alias $net]} {
        set value [shift_value [dict get $::alias $net] [expr {$depth + 1}]]
    } elseif {[info exists ::driver($net)] && $depth < 40} {
        lassign $::driver($net) instance pin
        set master $::master_of($instance)
        if {[string match TIEHI* $master]} {
            set value 1
        } elseif {[string match TIELO* $master]} {
            set value 0
        } elseif {[llength [gate_inputs $master]]} {
            set values {}
            foreach input [gate_inputs $master] {
                set known x
                if {[info exists ::pin_net($instance,$input)]} {
                    set known [shift_value $::pin_net($instance,$input) [expr {$depth + 1}]]
                }
                dict set values $input $known
            }
            set value [settle $master $values]
        }
    }
    set ::shift_known($net) $value
    return $value
}

# The one input of a gate that the chain passes through in scan shift, and whether
# the gate inverts it, where every other input is constant there
proc pass_through {instance} {
    set master $::master_of($instance)
    set inputs [gate_inputs $master]
    set free {}
    set values {}
    foreach input $inputs {
        set known x
        if {[info exists ::pin_net($instance,$input)]} {
            set known [shift_value $::pin_net($instance,$input)]
        }
        dict set values $input $known
        if {$known eq "x"} { lappend free $input }
    }
    if {[llength $free] != 1} { return {} }
    set input [lindex $free 0]
    set low [gate_function $master [dict replace $values $input 0]]
    set high [gate_function $master [dict replace $values $input 1]]
    if {$low == 0 && $high == 1} { return [list $input 0] }
    if {$low == 1 && $high == 0} { return [list $input 1] }
    return {}
}

# Trace each chain back from scan_out through inverters, buffers and scan flops, and
# through gates whose other inputs are constant in scan shift
proc trace_chain {index} {
    set net "scan_out\[$index\]"
    set flops {}
    set inversions 0
    set seen {}
    while {$net ne "scan_in\[$index\]"} {
        if {[regexp {^scan_in\[(\d+)\]$} $net -> other]} {
            return [list error $flops "scan_out\[$index\] traces back to scan_in\[$other\] through [llength $flops] flops"]
        }
        if {[dict exists $seen $net]} {
            return [list error $flops "[llength $flops] flops back from scan_out\[$index\] the path loops at net $net"]
        }
        dict set seen $net 1
        if {[info exists ::driver($net)]} {
            lassign $::driver($net) instance pin
            set master $::master_of($instance)
            if {[string match SDF* $master] && $pin eq "QN"} {
                set flops [linsert $flops 0 $instance]
                incr inversions
                set next SI
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                incr inversions
                set next A
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set next A
            } elseif {[llength [set passing [pass_through $instance]]]} {
                lassign $passing next inverts
                incr inversions $inverts
            } else {
                return [list error $flops "[llength $flops] flops back from scan_out\[$index\] the path reaches $instance ($master, pin $pin)"]
            }
            if {![info exists ::pin_net($instance,$next)]} {
                return [list error $flops "[llength $flops] flops back from scan_out\[$index\] the path stops at $instance, whose pin $next is open"]
            }
            set net $::pin_net($instance,$next)
        } elseif {[dict exists $::alias $net]} {
            set net [dict get $::alias $net]
        } elseif {[regexp {^\d+'[bh]} $net]} {
            return [list error $flops "[llength $flops] flops back from scan_out\[$index\] the path is tied to $net"]
        } else {
            return [list error $flops "[llength $flops] flops back from scan_out\[$index\] the path reaches net $net, which has no driver"]
        }
    }
    return [list ok $flops [expr {$inversions % 2}]]
}

# Check the structure: every chain traced, balanced, and every scan flop on one
file mkdir $work_dir
set chain_list [open [file join $work_dir chains.txt] w]
set on_chain {}
set lengths {}
set deepest 0
for {set index 0} {$index < $chain_count} {incr index} {
    set result [trace_chain $index]
    set deepest [expr {max($deepest, [llength [lindex $result 1]])}]
    if {[lindex $result 0] ne "ok"} {
        fail "chain $index: [lindex $result 2]"
        foreach flop [lindex $result 1] {
            dict set on_chain $flop $index
        }
        continue
    }
    lassign $result -> flops inverted
    set length($index) [llength $flops]
    set polarity($index) $inverted
    lappend lengths [llength $flops]
    set position 0
    foreach flop $flops {
        puts $chain_list "$index [incr position] $flop"
        if {[dict exists $on_chain $flop]} {
            fail "chain $index: $flop is also on chain [dict get $on_chain $flop]"
        }
        dict set on_chain $flop $index
    }
    puts "scan shift: chain $index traced, [llength $flops] flops, [expr {$inverted ? "inverting" : "non-inverting"}]"
}
close $chain_list
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
        fail "chains are not balanced: lengths $shortest to $longest"
    }
} else {
    set longest [expr {([llength $scan_flops] + $chain_count - 1) / $chain_count}]
}
set off_chain {}
foreach flop $scan_flops {
    if {![dict exists $on_chain $flop]} { lappend off_chain $flop }
}
if {[llength $off_chain]} {
    fail "[llength $off_chain] scan flops are on no chain: [some $off_chain]"
}
if {[llength $other_registers]} {
    fail "[llength $other_registers] registers are not scan flops: [some $other_registers]"
}
puts "scan shift: [dict size $on_chain] of [llength $scan_flops] scan flops reached from the scan outputs"

# Write the netlist for the simulator, on the kit's RVT models and with the
# scan flops behind their delayed wrappers
regsub -all {\m(SDFHx[1-4])_ASAP7_75t_(?:L|R|SL)\M} $text {\1_delayed} text
regsub -all {_ASAP7_75t_(?:L|SL)\M} $text {_ASAP7_75t_R} text
set sim_netlist [file join $work_dir netlist.v]
set handle [open $sim_netlist w]
puts -nonewline $handle $text
close $handle
unset text

# Compile
set image [file join $work_dir scan_shift.vvp]
set compile_log [file join $work_dir compile.log]
puts "scan shift: compiling the netlist with [llength $cell_models] cell model files"
set sources [concat [file join $case_dir scan_shift_tb.sv] [file join $case_dir scan_flop_delay.v] \
    $cell_models $macro_models $sim_netlist]
if {[catch {exec iverilog -g2012 -o $image -s scan_shift_tb {*}$sources >& $compile_log}]} {
    puts [exec tail -20 $compile_log]
    stop "the netlist does not compile, see $compile_log"
}

# Shift for twice the longest chain and a little more, so that the pattern
# seen at each output is longer than its chain. A path that failed the trace
# can be longer than every chain.
set cycles [expr {2 * max($longest, $deepest) + 16}]
set trace_file [file join $work_dir trace.txt]
set run_log [file join $work_dir run.log]
puts "scan shift: shifting $cycles cycles"
set log [open $run_log w]
set pipe [open "|vvp -n $image +cycles=$cycles +trace=$trace_file 2>@1"]
while {[gets $pipe line] >= 0} {
    puts $log $line
    if {[string match "scan shift:*" $line]} {
        puts $line
        flush stdout
    }
}
close $log
if {[catch {close $pipe}]} {
    stop "the simulation failed, see $run_log"
}

# Split the record into one input and one output sequence per chain
set handle [open $trace_file]
set rows [split [string trim [read $handle]] \n]
close $handle
if {[llength $rows] != $cycles} {
    stop "the simulation recorded [llength $rows] of $cycles cycles"
}
for {set index 0} {$index < $chain_count} {incr index} {
    set driven($index) ""
    set observed($index) ""
}
foreach row $rows {
    lassign $row inputs outputs
    for {set index 0} {$index < $chain_count} {incr index} {
        set bit [expr {$chain_count - 1 - $index}]
        append driven($index) [string index $inputs $bit]
        append observed($index) [string index $outputs $bit]
    }
}

# Find which input pattern an output carries, at which delay and polarity. A
# match must span at least 16 changes of the input, so that a steady output
# does not match a steady stretch of some input.
for {set source 0} {$source < $chain_count} {incr source} {
    set inverse($source) [string map {0 1 1 0} $driven($source)]
    set changes 0
    set changes_until($source) {0}
    for {set bit 1} {$bit < $cycles} {incr bit} {
        if {[string index $driven($source) $bit] ne [string index $driven($source) $bit-1]} {
            incr changes
        }
        lappend changes_until($source) $changes
    }
}
proc find_source {sequence} {
    set cycles [string length $sequence]
    for {set delay 0} {$delay < $cycles} {incr delay} {
        set tail [string range $sequence $delay end]
        set span [expr {$cycles - $delay - 1}]
        for {set source 0} {$source < $::chain_count} {incr source} {
            if {[lindex $::changes_until($source) $span] < 16} continue
            if {$tail eq [string range $::driven($source) 0 $span]} {
                return "scan_in\[$source\] after $delay shifts, non-inverted"
            }
            if {$tail eq [string range $::inverse($source) 0 $span]} {
                return "scan_in\[$source\] after $delay shifts, inverted"
            }
        }
    }
    return ""
}

# Describe an output that carries no input pattern
proc describe {sequence} {
    set last [string index $sequence end]
    set steady [string length [string trimright $sequence $last]]
    set value [expr {$last eq "x" ? "unknown" : "at $last"}]
    if {$steady == 0} {
        return "it is $value throughout"
    }
    if {[string length $sequence] - $steady >= 64} {
        return "it stays $value from cycle $steady"
    }
    return "it keeps changing"
}

# Compare every output with its input after the traced length and polarity
set passed 0
for {set index 0} {$index < $chain_count} {incr index} {
    if {![info exists length($index)]} {
        set seen [find_source $observed($index)]
        fail "chain $index: scan_out\[$index\] carries [expr {$seen eq "" ? "no scan_in pattern, [describe $observed($index)]" : $seen}]"
        continue
    }
    set shifts $length($index)
    set expected [string range $driven($index) 0 [expr {$cycles - 1 - $shifts}]]
    if {$polarity($index)} {
        set expected [string map {0 1 1 0} $expected]
    }
    set actual [string range $observed($index) $shifts end]
    set sense [expr {$polarity($index) ? "inverted" : "non-inverted"}]
    if {$actual eq $expected} {
        puts "PASS: chain $index: scan_out\[$index\] is scan_in\[$index\] after $shifts shifts, $sense ([string length $actual] bits)"
        incr passed
        continue
    }
    set wrong 0
    set first -1
    for {set bit 0} {$bit < [string length $expected]} {incr bit} {
        if {[string index $actual $bit] ne [string index $expected $bit]} {
            incr wrong
            if {$first < 0} { set first [expr {$bit + $shifts}] }
        }
    }
    set seen [find_source $observed($index)]
    set found [expr {$seen eq "" ? "no scan_in pattern, [describe $observed($index)]" : $seen}]
    fail "chain $index: scan_out\[$index\] should be scan_in\[$index\] after $shifts shifts, $sense,\
        but $wrong of [string length $expected] bits differ from cycle $first on, and it carries $found"
}

# Summarize
if {[llength $failures]} {
    puts "scan shift: $passed of $chain_count chains shift correctly, [llength $failures] [expr {[llength $failures] == 1 ? "failure" : "failures"}]"
    puts "scan shift: FAIL"
    exit 1
}
puts "scan shift: $chain_count chains of $shortest to $longest flops, [dict size $on_chain] scan flops, all shift correctly"
puts "scan shift: PASS"
