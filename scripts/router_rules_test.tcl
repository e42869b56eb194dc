# ----------------------------------------------------------------------
# router_rules_test.tcl
# The V1 cut spacing that kit_router_rules (flow/lib/asap7.tcl) gives the
# detailed router
# ----------------------------------------------------------------------

# Cases, on the placed database DATABASE:
#  good:   the kit's one V1 cut spacing rule must read 23 nm after the
#          procedure, and a second call must leave it so
#  bad:    a second V1 cut spacing rule in the technology; the procedure
#          must stop with FLW-0107
source flow/gauze_pdc/setup.tcl
source flow/lib/views.tcl
read_db $::env(DATABASE)

set misses 0
set tech  [ord::get_db_tech]
set layer [$tech findLayer V1]
set dbu   [$tech getDbUnitsPerMicron]

kit_router_rules
kit_router_rules
set rules [$layer getV54SpacingRules]
set spacing [expr {[llength $rules] == 1 ? [[lindex $rules 0] getSpacing] : -1}]
if {$spacing != round(0.023 * $dbu)} {
    puts "FAIL good case: [llength $rules] V1 rules, spacing $spacing database units"
    incr misses
} else {
    puts "PASS good case: V1 cut spacing [expr {double($spacing) / $dbu}] um"
}

odb::dbTechLayerSpacingRule_create $layer
set failed [catch {kit_router_rules} result]
if {!$failed || ![string match "*FLW-0107*" $result]} {
    puts "FAIL bad case: failed $failed: $result"
    incr misses
} else {
    puts "PASS bad case rejected: $result"
}

if {$misses} {
    puts "router rules test: $misses cases failed"
    exit 1
}
puts "router rules test: all cases pass"
exit 0
