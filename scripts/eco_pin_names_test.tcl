# ----------------------------------------------------------------------
# eco_pin_names_test.tcl
# The routed ECO's lookup of pins and nets that the timer names
# (pin_inst and timer_net in flow/lib/eco_slew.tcl)
# ----------------------------------------------------------------------

# Cases, on the placed database DATABASE:
#  bracket: a pin of a cell whose name holds bus brackets, named as the
#           timer names it; pin_inst must give that cell, and timer_net
#           the database net on the pin
#  plain:   the same for a cell without brackets
#  bad:     a pin whose cell is not in the block; pin_inst must stop
#           with FLW-0085
#  bad net: a net that is not in the block; timer_net must stop with
#           FLW-0146
source flow/gauze_pdc/setup.tcl
source flow/lib/views.tcl
source flow/lib/eco_slew.tcl
suppress_message STA 1212

read_kit_liberty SS
read_db $::env(DATABASE)
set block [ord::get_db_block]
set misses 0

# First connected input pin of the first cell whose name matches PATTERN
proc find_case {block pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                return $iterm
            }
        }
    }
    return ""
}

# The timer names a pin with its brackets bare, as the slew report of
# rebuild 26's ECO gave gain_grid/node_buffer[0].entry[12]...gate_clone_3/SE
proc timer_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

foreach {case pattern} {bracket {*\\\[*} plain {*/_[0-9]*_}} {
    set iterm [find_case $block $pattern]
    if {$iterm eq ""} {
        puts "FAIL $case case: no cell in the block matches $pattern"
        incr misses
        continue
    }
    set name [timer_name $iterm]
    if {[catch {pin_inst $block $name} inst]} {
        puts "FAIL $case case: $name stopped: $inst"
        incr misses
        continue
    }
    if {$inst ne [$iterm getInst]} {
        puts "FAIL $case case: $name gave [$inst getName]"
        incr misses
        continue
    }
    set net_name [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {[catch {timer_net $net_name} net] || $net ne [$iterm getNet]} {
        puts "FAIL $case case: net $net_name gave $net"
        incr misses
        continue
    }
    puts "PASS $case case: $name is [$inst getName] on [$net getName]"
}

if {![catch {pin_inst $block no_such_unit/no_such_cell/A} message] || ![string match "*FLW-0085*" $message]} {
    puts "FAIL bad case: $message"
    incr misses
} else {
    puts "PASS bad case rejected: $message"
}
if {![catch {timer_net no_such_unit/no_such_net} message] || ![string match "*FLW-0146*" $message]} {
    puts "FAIL bad net case: $message"
    incr misses
} else {
    puts "PASS bad net case rejected: $message"
}
exit [expr {$misses > 0}]
