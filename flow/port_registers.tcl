# Port registers at their pins

# Hold each ingress register, and the register behind s_axis_tready, in the
# row level with its pin just inside the core's west edge, so that global
# placement builds the rest of the ingress around them. The port buffers are
# inserted after this hook and are placed beside them after global placement.
# The registers take the SLVT flop of their size here, whose setup time at the
# slow corner is about 15 ps under the RVT flop's. Sizing may set them back
# before the tree, and the timing ECO gives them SLVT again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set register_x [expr {[$core xMin] + round($::env(PORT_REGISTER_INSET) * $dbu / $site_width) * $site_width}]

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Find the register that a port's net feeds, or that drives it through one
# inverter at most
proc port_register {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            return $inst
        }
        if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                foreach source [[$input getNet] getITerms] {
                    if {[$source isOutputSignal] && [is_register [$source getInst]]} {
                        return [$source getInst]
                    }
                }
            }
        }
    }
    return NULL
}

set ::port_registers {}
set rows_taken {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match s_axis_* $name] || [$bterm getNet] eq "NULL"} continue
    set register [port_register $bterm]
    if {$register eq "NULL"} {
        error "port registers: $name reaches no register directly"
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y

    # Take the free row nearest the pin
    set row [expr {round(double($pin_y - [$core yMin]) / $row_height)}]
    set step 0
    while {[dict exists $rows_taken [expr {$row + $step}]]} {
        set step [expr {$step > 0 ? -$step : 1 - $step}]
    }
    incr row $step
    dict set rows_taken $row 1
    set y [expr {[$core yMin] + $row * $row_height}]
    $register setLocation $register_x $y
    $register setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $register setPlacementStatus FIRM
    set master [[$register getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $master {_ASAP7_75t_SL} fast_master
    $register swapMaster [[ord::get_db] findMaster $fast_master]
    lappend ::port_registers [list $name [$register getName]]
}
puts "port registers: [llength $::port_registers] placed at their pins"
