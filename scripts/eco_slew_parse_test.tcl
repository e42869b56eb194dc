# ----------------------------------------------------------------------
# eco_slew_parse_test.tcl
# The routed ECO's slew report parser on a good and a bad case
# ----------------------------------------------------------------------

# The good case must give its one pin; the bad case, with a line that
# has no slack, must stop with FLW-0084.
source flow/lib/eco_slew.tcl

proc read_case {name} {
    set channel [open tests/cases/eco_slew/$name]
    set text [read $channel]
    close $channel
    return $text
}

set good [parse_slew_report [read_case good.txt] good.txt]
if {$good ne {line_buffer/place6222/A 337.3}} {
    puts "FAIL good case parsed as {$good}"
    exit 1
}
puts "PASS good case: [dict size $good] pin"
if {![catch {parse_slew_report [read_case bad.txt] bad.txt} message]} {
    puts "FAIL bad case accepted"
    exit 1
}
if {![string match "*FLW-0084*" $message]} {
    puts "FAIL bad case stopped for another reason: $message"
    exit 1
}
puts "PASS bad case rejected: $message"
