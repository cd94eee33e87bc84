source flow/route_session.tcl

# ECO DETAILED ROUTE
# One detailed route of the ECO's database in a session of its own, on the
# working copy FLOW_INPUT_ODB. FLOW_ECO_ROUTE is "incremental", which keeps
# every wire that the ECO left, or "full", which destroys every signal wire
# first and routes the block again from the kept guides. The exit status
# tells flow/route.mk what comes next:
#   0  routed clean, FLOW_OUTPUT_ODB written
#   3  the router stopped with DRT-1231 on a pin whose access point moved
#      with a neighbour; that net loses its wires in the working copy, and
#      the same route runs again in a new session
#   4  the incremental route ended with violations; the full route follows
set route $::env(FLOW_ECO_ROUTE)
if {$route ni {incremental full}} { error "eco_route: FLOW_ECO_ROUTE is '$route'" }

proc remove_wires {nets} {
    set removed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    return $removed
}

if {$route eq "full"} {
    set signal_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { lappend signal_nets $net }
    }
    puts "ECO: full detailed route from the kept guides, [remove_wires $signal_nets] nets lose their wires"
}

utl::teeStringBegin
set failed [catch {
    detailed_route -output_drc $::env(FLOW_DRC_REPORT) -droute_end_iter $route_end_iteration -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
    if {$message ne "DRT-1231"} { error "ECO: $route detailed route stopped with $message" }
    set stranded {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "ECO: no instance for $pin" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend stranded [$iterm getNet] }
    }
    # The router writes its wires to the database only when it ends, so
    # the stopped route has changed none of them here.
    set removed [remove_wires [lsort -unique $stranded]]
    if {$removed == 0} { error "ECO: DRT-1231 on nets without wires" }
    write_db $::env(FLOW_INPUT_ODB)
    puts "ECO: $route detailed route stopped with DRT-1231, $removed more nets lose their wires"
    exit 3
}
set violations [drt::detailed_route_num_drvs]
puts "ECO: $route detailed route ended with $violations violations"
if {$violations > 0} {
    if {$route eq "incremental"} { exit 4 }
    error "ECO: $violations routing violations after the full detailed route"
}
check_antennas
write_db $::env(FLOW_OUTPUT_ODB)
