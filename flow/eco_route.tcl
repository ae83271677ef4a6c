# ----------------------------------------------------------------------
# eco_route.tcl             detailed routing of an ECO round's changed nets
# ----------------------------------------------------------------------

# Routes the nets that have no wire, and fails if the router leaves a violation.
#
# The router can stop on a pin left without access by its new neighbours (DRT-1231), on a net
# that was not changed. Those nets are routed again too, read from the round's log, and failing
# that every signal net. A stopped run leaves the wires that it had written: in r11's first ECO
# round the router stopped at 80% of its first pass with 8,134 violations, and the second run
# took those wires as they stood and ended its 30 passes at the same 8,134. So every wire on a
# net that had none before the first run is removed before the second.
proc eco_detailed_route {label drc_report log_file} {
    set block [ord::get_db_block]
    set route_args [list -output_drc $drc_report -verbose 1]
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
        lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    set unrouted {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"} {
            lappend unrouted $net
        }
    }
    file delete -force $drc_report
    if {[catch {detailed_route {*}$route_args} message]} {
        puts "$label detailed routing stopped: $message"
        set stale 0
        foreach net $unrouted {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr stale
            }
        }
        set log [open $log_file]
        set text [read $log]
        close $log
        set blocked 0
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text] {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr blocked
                }
            }
        }
        if {$blocked == 0} {
            foreach net [$block getNets] {
                if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr blocked
                }
            }
        }
        puts "$label: $stale wires of the stopped run and $blocked more wires removed"
        file delete -force $drc_report
        detailed_route {*}$route_args
    }

    # The router's report lists every violation left; an empty report is a clean route.
    if {![file exists $drc_report]} {
        error "$label: the router wrote no violation report ($drc_report)"
    }
    set report [open $drc_report]
    set count [regexp -all {violation type:} [read $report]]
    close $report
    if {$count > 0} {
        error "$label: $count routing violations left ($drc_report)"
    }
    puts "$label: no routing violation left"
}
