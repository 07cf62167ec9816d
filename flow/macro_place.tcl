# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]

# Room for the pins of a macro and their hold buffers: 16 um of rows after the halos
set channel 20.0

# Egress band between the east macros and the east pins
set egress_band 24.0

proc macros_of {master_name {path *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $path [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc expect {macros count use} {
    if {[llength $macros] != $count} {
        error "macro placement: found [llength $macros] $use, expected $count"
    }
}

# Snap a core-relative position to the site and row grid
proc on_grid {value step direction} {
    set steps [expr {$value / $step}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * $step}]
}

# Place a macro on the row grid, moving it by whole rows (up or down) until its
# pins, which sit on M4 at the left or right edge, lie on M4 tracks. Its 2 um
# halo matches the rows that the taps step cuts around it.
proc place {inst x y orient direction} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
    lassign [$tracks getGridPatternY 0] track_origin track_count track_step
    set step [expr {$direction eq "up" ? $row_height : -$row_height}]
    foreach tries {0 1 2 3 4 5 6 7} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -orientation $orient -exact \
            -location [list [expr {[$core xMin] / double($dbu) + $x}] [expr {[$core yMin] / double($dbu) + $y}]]
        set on_track 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set box [$iterm getBBox]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set on_track [expr {($centre - $track_origin) % $track_step == 0}]
            break
        }
        if {$on_track} break
        set y [expr {$y + $step}]
    }
    if {!$on_track} {
        error "macro placement: no row puts the pins of [$inst getName] on M4 tracks"
    }
    $inst setPlacementStatus LOCKED
    set halo [expr {round(2.0 * $dbu)}]
    if {[$inst getHalo] eq "NULL"} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
    set box [$inst getBBox]
    puts [format "macro placement: %-40s %-16s %-4s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    return [expr {([$box yMin] - [$core yMin]) / double($dbu)}]
}

# Keep global placement out of a pin channel, given in core coordinates; repair may still use it
proc soft_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($y0 * $dbu)}] \
        [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}]]
    $blockage setSoft
}

# Find the macros by master and instance path
set seeds [macros_of fakeram7_64x256 u_expander*]
set reorder [lsearch -all -inline -not -exact [macros_of fakeram7_64x256] [lindex $seeds 0]]
set tiles [macros_of fakeram7_128x64]
set banks [macros_of fakeram_256x128]
expect $seeds 1 "seed macros under u_expander"
expect $reorder 2 "reorder macros"
expect $tiles 4 "tile buffers"
expect $banks 4 "label banks"

set seed_master [[lindex $seeds 0] getMaster]
set seed_width [expr {[$seed_master getWidth] / double($dbu)}]
set seed_height [expr {[$seed_master getHeight] / double($dbu)}]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set reorder_master [[lindex $reorder 0] getMaster]
set reorder_width [expr {[$reorder_master getWidth] / double($dbu)}]
set reorder_height [expr {[$reorder_master getHeight] / double($dbu)}]

# Seeds in the north-west corner, mirrored so that its pins face east to the expander
place [lindex $seeds 0] 0 [on_grid [expr {$core_height - $seed_height}] $row_height down] MY down

# Macros that would abut leave a gap instead. Their M4 obstructions reach
# their edges, so abutting banks broke M4 spacing, and the lowest pin of an
# upper tile could not be reached beside the tile below.
set macro_gap 1.0

# Tile buffers as a 2 x 2 block near the south-west corner, all pins facing
# east. The west column's pins face a channel that the east column leaves open.
# The tiles draw the most current per area, and in the corner itself only one
# VSS feed point, at (30, 30) um, lay near them. Set 16 um east and 28 um north
# of the core's corner, each tile has feed points of both nets within 30 um.
set tile_x [on_grid 16.0 $site_width down]
set tile_y [on_grid 28.0 $row_height up]
set tile_east_x [on_grid [expr {$tile_x + $tile_width + $channel}] $site_width up]
set tile_upper_y [expr {$tile_y + $tile_height + $macro_gap}]
foreach tile $tiles x [list $tile_x $tile_x $tile_east_x $tile_east_x] y [list $tile_y $tile_upper_y $tile_y $tile_upper_y] {
    place $tile $x [on_grid $y $row_height up] MY up
}
soft_blockage [expr {$tile_x + $tile_width}] $tile_y $tile_east_x [expr {$tile_y + 2 * $tile_height + $macro_gap}]

# Label banks along the north edge in two pairs, each pair's pin edges facing
# across a channel. R180 and MX put the address and control pins at the bottom,
# next to the sequencer band below the banks.
set bank_y [on_grid [expr {$core_height - $bank_height}] $row_height down]
set x3 [on_grid [expr {$core_width - $egress_band - $bank_width}] $site_width down]
set x2 [on_grid [expr {$x3 - $channel - $bank_width}] $site_width down]
set x1 [on_grid [expr {$x2 - $macro_gap - $bank_width}] $site_width down]
set x0 [on_grid [expr {$x1 - $channel - $bank_width}] $site_width down]
foreach bank $banks x [list $x0 $x1 $x2 $x3] orient {R180 MX R180 MX} {
    set placed_y [place $bank $x $bank_y $orient down]
}
set bank_y $placed_y
soft_blockage [expr {$x0 + $bank_width}] $bank_y $x1 $core_height
soft_blockage [expr {$x2 + $bank_width}] $bank_y $x3 $core_height

# Keep cells back from the mouths of the two bank channels, where the wires
# to the control pins turn up into them. The first global route overflowed
# there (M2, M4 and M6, 106% at the bottom of the bank2 and bank3 channel).
set mouth_depth 10.0
set mouth_margin 10.0
soft_blockage [expr {$x0 + $bank_width - $mouth_margin}] [expr {$bank_y - $mouth_depth}] [expr {$x1 + $mouth_margin}] $bank_y
soft_blockage [expr {$x2 + $bank_width - $mouth_margin}] [expr {$bank_y - $mouth_depth}] [expr {$x3 + $mouth_margin}] $bank_y

# Reorder buffer along the south edge east of centre, pins facing west with the
# address and control pins on top, toward the sequencer band
set reorder_east_x [on_grid [expr {$core_width - $egress_band - $reorder_width}] $site_width down]
set reorder_west_x [on_grid [expr {$reorder_east_x - $channel - $reorder_width}] $site_width down]
place [lindex $reorder 0] $reorder_west_x 0 R0 up
place [lindex $reorder 1] $reorder_east_x 0 R0 up
