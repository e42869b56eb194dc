# ----------------------------------------------------------------------
# eco_trace_pins.tcl
# The signal pins of named cells, each with its net and that net's
# driver, for scripts/eco_clock_trace.py to compare two databases
# ----------------------------------------------------------------------

# DATABASE is the database; CELLS a file of cell names, one a line; OUT
# the text written, a line a pin:
#   CELL MASTER PIN NET DRIVER_PIN:DRIVER_MASTER   (no driver: -)
#   CELL missing                                    (no such cell)

foreach name {DATABASE CELLS OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set (DATABASE=x.odb CELLS=cells.txt OUT=pins.txt openroad -no_init -exit scripts/eco_trace_pins.tcl)"
        exit 1
    }
}
foreach name {DATABASE CELLS} {
    if {![file exists $::env($name)]} {
        puts "FAIL  missing $::env($name)"
        exit 1
    }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set file [open $::env(CELLS)]
set names [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file
if {![llength $names]} {
    puts "FAIL  no cell names in $::env(CELLS)"
    exit 1
}
set out [open $::env(OUT) w]
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts $out "$name missing"
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set driver -
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver "[[$other getInst] getName]/[[$other getMTerm] getName]:[[[$other getInst] getMaster] getName]"
            }
        }
        puts $out "$name [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$net getName] $driver"
    }
}
close $out
puts "PASS  [llength $names] cells of $::env(DATABASE) in $::env(OUT)"
