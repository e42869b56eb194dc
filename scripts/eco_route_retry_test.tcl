# ----------------------------------------------------------------------
# eco_route_retry_test.tcl
# The routed ECO's second route after DRT-1231 (eco_detailed_route in
# flow/eco.tcl), with the router replaced by a stand-in that stops as
# the router stopped in rebuild 15
# ----------------------------------------------------------------------

# Cases, on the placed database DATABASE:
#  good:  the stand-in names a pin of a cell in the block once, then
#         routes; the procedure must return after the second route
#  bad:   the stand-in names a pin whose cell is not in the block; the
#         procedure must stop with FLW-0103
#  stuck: the stand-in names the same pin every time; the procedure
#         must give up with DRT-1231 after the third route
#  other: the stand-in stops with another error; the procedure must pass
#         it on after the first route
read_db $::env(DATABASE)
set block [ord::get_db_block]

# The procedure is taken from flow/eco.tcl as it stands
set channel [open flow/eco.tcl]
set text [read $channel]
close $channel
set start [string first "proc eco_detailed_route " $text]
if {$start < 0} {
    puts "FAIL flow/eco.tcl has no eco_detailed_route"
    exit 1
}
set end [string first "\n\}\n" $text $start]
while {$end >= 0 && ![info complete [string range $text $start [expr {$end + 2}]]]} {
    set end [string first "\n\}\n" $text [expr {$end + 1}]]
}
if {$end < 0} {
    puts "FAIL eco_detailed_route in flow/eco.tcl does not end"
    exit 1
}
eval [string range $text $start [expr {$end + 2}]]

# The stand-in router: stops failures times with message, naming pins
proc detailed_route {args} {
    incr ::calls
    if {$::calls <= $::failures} {
        foreach pin $::pins {
            utl::report "\[ERROR DRT-1231\] Pin $pin does not have access point"
        }
        error $::message
    }
}

proc run_case {failures message pins} {
    set ::calls 0
    set ::failures $failures
    set ::message $message
    set ::pins $pins
    set failed [catch {eco_detailed_route /dev/null} result]
    return [list $failed $result $::calls]
}

set inst ""
foreach candidate [$block getInsts] {
    if {![[$candidate getMaster] isBlock] && [llength [$candidate getITerms]] > 2} {
        set inst $candidate
        break
    }
}
set pin "[$inst getName]/[[[lindex [$inst getITerms] 0] getMTerm] getName]"
set misses 0

lassign [run_case 1 DRT-1231 [list $pin]] failed result calls
if {$failed || $calls != 2} {
    puts "FAIL good case: failed $failed after $calls routes: $result"
    incr misses
} else {
    puts "PASS good case: $pin named once, routed on the second attempt"
}

lassign [run_case 1 DRT-1231 [list no_such_unit/no_such_cell/A]] failed result calls
if {!$failed || ![string match "*FLW-0103*" $result]} {
    puts "FAIL bad case: failed $failed after $calls routes: $result"
    incr misses
} else {
    puts "PASS bad case rejected: $result"
}

lassign [run_case 9 DRT-1231 [list $pin]] failed result calls
if {!$failed || $result ne "DRT-1231" || $calls != 3} {
    puts "FAIL stuck case: failed $failed after $calls routes: $result"
    incr misses
} else {
    puts "PASS stuck case: gave up with $result after $calls routes"
}

lassign [run_case 1 DRT-0000 {}] failed result calls
if {!$failed || $result ne "DRT-0000" || $calls != 1} {
    puts "FAIL other case: failed $failed after $calls routes: $result"
    incr misses
} else {
    puts "PASS other case: $result passed on after $calls route"
}
exit [expr {$misses > 0}]
