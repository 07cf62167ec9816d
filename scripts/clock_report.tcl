# Clock tree report

# Inputs: CLOCK_DB (database), CLOCK_SDC, CLOCK_CORNER (name), CLOCK_LIBS
# (that corner's Liberty only), CLOCK_RC (wire values), CLOCK_SPEF (optional)
set corner $::env(CLOCK_CORNER)
set failures 0
proc fail {message} {
    puts "clock report: FAIL $message"
    incr ::failures
}

# Load one corner
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(CLOCK_RC)
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated"
}
puts "clock report: $::env(CLOCK_DB), corner $corner, $parasitics parasitics"

proc rise_arrival {pin kind} {
    set value [get_property $pin arrival_${kind}_rise]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e9} {
        return ""
    }
    return $value
}

proc stats {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

# Split the clock pins into registers and macros
set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_property $pin instance] liberty_cell]
    if {[regexp {^fakeram} [get_property $cell name]]} {
        lappend macro_pins $pin
    } else {
        lappend register_pins $pin
    }
}
if {[llength $register_pins] == 0} {
    fail "no register clock pins found"
}

# Insertion delay and skew at the registers
set late {}
set early {}
set unclocked 0
foreach pin $register_pins {
    if {[llength [get_property $pin clocks]] == 0} {
        incr unclocked
        continue
    }
    set late_arrival [rise_arrival $pin max]
    set early_arrival [rise_arrival $pin min]
    if {$late_arrival eq "" || $early_arrival eq ""} {
        incr unclocked
        continue
    }
    dict set arrival_of [get_full_name $pin] $late_arrival
    lappend late $late_arrival
    lappend early $early_arrival
}
if {$unclocked} {
    fail "$unclocked register clock pins have no clock"
}
if {[llength $late] == 0} {
    puts "clock report: no clocked register, nothing to report"
    exit 1
}
lassign [stats $late] late_min late_mean late_max
lassign [stats $early] early_min early_mean early_max
set skew [expr {$late_max - $late_min}]
puts [format "clock report: %s registers %d (%d not reached by a clock edge)" $corner [llength $late] $unclocked]
puts [format "clock report: %s register insertion delay late min %.1f mean %.1f max %.1f ps, early min %.1f ps" \
    $corner $late_min $late_mean $late_max $early_min]
puts [format "clock report: %s register skew %.1f ps (late arrivals), %.1f ps (early min to late max)" \
    $corner $skew [expr {$late_max - $early_min}]]

# Registers on port paths, against the mean arrival
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    if {[catch {get_full_name [get_property $pin instance]} name]} continue
    lappend port_registers $name/CLK
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    lappend port_registers [get_full_name $pin]
}
set port_spread 0.0
set port_count 0
foreach key [lsort -unique $port_registers] {
    if {![dict exists $arrival_of $key]} continue
    set offset [expr {abs([dict get $arrival_of $key] - $late_mean)}]
    set port_spread [expr {max($port_spread, $offset)}]
    incr port_count
}
puts [format "clock report: %s port registers %d, largest offset from the mean arrival %.1f ps" \
    $corner $port_count $port_spread]

# Macro clock pins against the registers that drive their inputs
foreach pin $macro_pins {
    set instance [get_property $pin instance]
    set name [get_full_name $instance]
    set arrival [rise_arrival $pin max]
    set drivers {}
    set inputs [get_pins -quiet $name/* -filter "direction == input"]
    foreach start [get_fanin -to $inputs -startpoints_only] {
        set key [get_full_name $start]
        if {[dict exists $arrival_of $key]} {
            lappend drivers [dict get $arrival_of $key]
        }
    }
    if {$arrival eq "" || [llength [get_property $pin clocks]] == 0} {
        fail "$name/clk has no clock arrival"
        continue
    }
    if {[llength $drivers] == 0} {
        puts [format "clock report: %s macro %-40s arrival %.1f ps, no driving registers" $corner $name $arrival]
        continue
    }
    lassign [stats $drivers] driver_min driver_mean driver_max
    puts [format "clock report: %s macro %-40s arrival %.1f ps, %d driving registers at %.1f to %.1f ps, ahead of their mean by %.1f ps" \
        $corner $name $arrival [llength $drivers] $driver_min $driver_max [expr {$driver_mean - $arrival}]]
}

# Slew at the clock pins
set worst_slew 0.0
foreach pin [concat $register_pins $macro_pins] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
        set worst_slew [expr {max($worst_slew, $slew)}]
    }
}
puts [format "clock report: %s largest clock pin slew %.1f ps" $corner $worst_slew]

# Hold buffers and the scan enable tree
set block [ord::get_db_block]
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts "clock report: hold buffers $hold_buffers"

set levels 0
set buffers 0
set widest 0
set pending [list [$block findNet scan_en]]
while {[llength $pending]} {
    incr levels
    set next {}
    foreach net $pending {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set pending $next
}
puts "clock report: scan_en tree of $buffers buffers in [expr {$levels - 1}] levels, largest fanout $widest"

if {$failures} {
    puts "clock report: $failures failures"
    exit 1
}
