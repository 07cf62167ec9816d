# Placement checks

set failures 0
proc fail {message} {
    puts "check: FAIL $message"
    incr ::failures
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: $::env(CHECK_DB) with $::env(CHECK_SDC)"

# Constraints: every name must match, and every exception must act
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $line]} {
        fail "constraints: [string trim $line]"
    }
}

# Timing setup: no unconstrained endpoint, unclocked register or missing port delay
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set setup_report [file rootname $::env(CHECK_LOG)].setup.txt
check_setup -verbose > $setup_report
set handle [open $setup_report r]
set lines [split [string trim [read $handle]] "\n"]
close $handle
foreach line $lines {
    if {[regexp {^Warning: (.*)$} $line -> message]} {
        fail "timing setup: $message"
    } elseif {[string trim $line] ne ""} {
        puts "check:     [string trim $line]"
    }
}

# Macros: placed and fixed, inside the core, on the row grid, in an allowed
# orientation, apart from each other and with every supply pin on its net
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        fail "macro $name is off the placement grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
puts "check: [llength $macros] macros examined"

# Supplies: every supply pin on a net of its kind, and each grid connected
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$open_pins < 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr open_pins
        }
    }
}
if {$open_pins >= 10} {
    fail "$open_pins supply pins in all are off their nets"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
        fail "supply net [$net getName]: $message"
    }
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: passed"
