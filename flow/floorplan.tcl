# Floorplan report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Sum the macro and standard-cell areas
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%.2f:1)" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "floorplan: macros %.0f um2, standard cells %.0f um2, utilization %.1f%% before scan and taps" \
    $macro_area $cell_area [expr {100.0 * ($macro_area + $cell_area) / $core_area}]]
