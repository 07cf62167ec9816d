# Reduced metal stack

if {[llength $argv] < 3} {
    puts stderr "usage: reduce_stack.tcl IN OUT LAYER..."
    exit 2
}
lassign $argv source target
set removed [lrange $argv 2 end]

proc names_removed {line} {
    foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
        if {$word in $::removed} { return 1 }
    }
    return 0
}

# Read the source
set handle [open $source r]
set lines [split [read $handle] "\n"]
close $handle
if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }

set kept {}
set dropped {}

if {[string match -nocase *.lef $source]} {

    # Drop each statement that is or names a removed layer, from its head to 'END name'
    set block {}
    set block_name ""
    foreach line $lines {
        if {$block_name eq ""} {
            if {[regexp {^\s*(LAYER|VIA|VIARULE|SITE|NONDEFAULTRULE|MACRO|SPACING|PROPERTYDEFINITIONS|UNITS)\s*(\S*)} $line -> kind name]
                && ![regexp {;\s*$} $line]} {
                set block [list $line]
                set block_name [expr {$kind in {SPACING PROPERTYDEFINITIONS UNITS} ? $kind : $name}]
                continue
            }
            if {[regexp {^\s*#} $line] || ![names_removed $line]} {
                lappend kept $line
            } else {
                lappend dropped "line: [string trim $line]"
            }
            continue
        }
        lappend block $line
        if {[regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*\$" $line]} {
            set body [lmap text $block { regsub {#.*$} $text {} }]
            if {$block_name in $removed || [names_removed [join $body " "]]} {
                lappend dropped "[lindex [string trim [lindex $block 0]] 0] $block_name"
            } else {
                lappend kept {*}$block
            }
            set block {}
            set block_name ""
        }
    }
    if {$block_name ne ""} {
        puts stderr "reduce_stack: $source ends inside '$block_name'"
        exit 1
    }

} else {

    # Drop each command that names a removed layer
    foreach line $lines {
        if {![regexp {^\s*#} $line] && [names_removed $line]} {
            lappend dropped "command: [string trim $line]"
        } else {
            lappend kept $line
        }
    }
}

# Refuse a source that names none of the layers
if {![llength $dropped]} {
    puts stderr "reduce_stack: $source names none of $removed"
    exit 1
}

# Write the result and report what went
set handle [open $target w]
puts $handle [join $kept "\n"]
close $handle
foreach item $dropped {
    puts "reduce_stack: removed $item"
}
puts "reduce_stack: wrote $target ([llength $kept] of [llength $lines] lines kept)"
