# ----------------------------------------------------------------------
# eco_route_retry_test.tcl
# The routed ECO's further routes after DRT-1231
# (route_with_retry in flow/lib/route_retry.tcl), with the router replaced by a
# stand-in that stops as the router did in rebuilds 15 and 17
# ----------------------------------------------------------------------

# Cases, on the placed database DATABASE:
#  good:  the stand-in names a pin of a cell in the block once, then
#         routes; the procedure must return after the second route
#  bad:   the stand-in names a pin whose cell is not in the block; the
#         procedure must stop with FLW-0103
#  marker: the stand-in routes with markers left; the procedure must
#         return after that route and leave them to eco.sh's next round
#  second-stop: the stand-in names the pin twice, then routes; the
#         procedure must route every wire again and return
#  stuck: the stand-in names the same pin every time; the procedure
#         must give up with DRT-1231 after the third route
#  no-file: the stand-in routes and writes no marker file; the
#         procedure must stop with FLW-0105
#  other: the stand-in stops with another error; the procedure must pass
#         it on after the first route
read_db $::env(DATABASE)
set block [ord::get_db_block]

# The procedures are taken from flow/lib/route_retry.tcl as they stand
set channel [open flow/lib/route_retry.tcl]
set text [read $channel]
close $channel
foreach name {drc_markers wire_held route_with_retry} {
    set start [string first "proc $name " $text]
    if {$start < 0} {
        puts "FAIL flow/lib/route_retry.tcl has no $name"
        exit 1
    }
    set end [string first "\n\}\n" $text $start]
    while {$end >= 0 && ![info complete [string range $text $start [expr {$end + 2}]]]} {
        set end [string first "\n\}\n" $text [expr {$end + 1}]]
    }
    if {$end < 0} {
        puts "FAIL $name in flow/lib/route_retry.tcl does not end"
        exit 1
    }
    eval [string range $text $start [expr {$end + 2}]]
}

# The stand-in router. Each entry of ::plan is one call: "stop MESSAGE"
# names the pins of ::pins and stops with MESSAGE; a number routes and
# writes that many markers to the file given by -output_drc; "nofile"
# routes and writes no marker file.
proc detailed_route {args} {
    set step [lindex $::plan $::calls]
    incr ::calls
    if {[lindex $step 0] eq "stop"} {
        foreach pin $::pins {
            utl::report "\[ERROR DRT-1231\] Pin $pin does not have access point"
        }
        error [lindex $step 1]
    }
    if {$step eq "nofile"} {
        return
    }
    set channel [open [lindex $args [expr {[lsearch $args -output_drc] + 1}]] w]
    for {set marker 0} {$marker < $step} {incr marker} {
        puts $channel "violation type: Short"
        puts $channel "\tsrcs: net:a net:b"
    }
    close $channel
}

proc run_case {plan pins} {
    set ::calls 0
    set ::plan $plan
    set ::pins $pins
    set failed [catch {route_with_retry $::drc_file} result]
    return [list $failed $result $::calls]
}
set drc_file [file join [pwd] build eco_route_retry_test.drc.rpt]
file mkdir [file dirname $drc_file]

set inst ""
foreach candidate [$block getInsts] {
    if {![[$candidate getMaster] isBlock] && [llength [$candidate getITerms]] > 2} {
        set inst $candidate
        break
    }
}
set pin "[$inst getName]/[[[lindex [$inst getITerms] 0] getMTerm] getName]"
set misses 0

lassign [run_case {{stop DRT-1231} 0} [list $pin]] failed result calls
if {$failed || $calls != 2} {
    puts "FAIL good case: failed $failed after $calls routes: $result"
    incr misses
} else {
    puts "PASS good case: $pin named once, routed clean on the second attempt"
}

lassign [run_case {{stop DRT-1231} 0} [list no_such_unit/no_such_cell/A]] failed result calls
if {!$failed || ![string match "*FLW-0103*" $result]} {
    puts "FAIL bad case: failed $failed after $calls routes: $result"
    incr misses
} else {
    puts "PASS bad case rejected: $result"
}

lassign [run_case {5 0} {}] failed result calls
if {$failed || $calls != 1} {
    puts "FAIL marker case: failed $failed after $calls routes: $result"
    incr misses
} else {
    puts "PASS marker case: 5 markers left to the next round after $calls route"
}

lassign [run_case {{stop DRT-1231} {stop DRT-1231} 0} [list $pin]] failed result calls
if {$failed || $calls != 3} {
    puts "FAIL second-stop case: failed $failed after $calls routes: $result"
    incr misses
} else {
    puts "PASS second-stop case: every wire routed again, clean on the third attempt"
}

lassign [run_case {{stop DRT-1231} {stop DRT-1231} {stop DRT-1231} 0} [list $pin]] failed result calls
if {!$failed || $result ne "DRT-1231" || $calls != 3} {
    puts "FAIL stuck case: failed $failed after $calls routes: $result"
    incr misses
} else {
    puts "PASS stuck case: gave up with $result after $calls routes"
}

lassign [run_case {nofile 0} {}] failed result calls
if {!$failed || ![string match "*FLW-0105*" $result] || $calls != 1} {
    puts "FAIL no-file case: failed $failed after $calls routes: $result"
    incr misses
} else {
    puts "PASS no-file case rejected: $result"
}

lassign [run_case {{stop DRT-0000} 0} {}] failed result calls
if {!$failed || $result ne "DRT-0000" || $calls != 1} {
    puts "FAIL other case: failed $failed after $calls routes: $result"
    incr misses
} else {
    puts "PASS other case: $result passed on after $calls route"
}
exit [expr {$misses > 0}]
