# ----------------------------------------------------------------------
# eco_route.tcl             detailed routing of an ECO round's changed nets
# ----------------------------------------------------------------------

# Routes the nets that have no wire, and fails if the router leaves a violation.
#
# The router can stop on a pin left without access by its new neighbours (DRT-1231), on a net
# that was not changed. A second run in the same process does not mend such a stop: the router
# keeps the stopped run's state, and its markers stay where they were through all of its passes
# (r11's first ECO round: 8,134 at the stop and after 30 more passes; r12's, eco-19: 576 and
# 576). So a stopped run writes the pins that it names to a file and marks the round as
# stopped; make runs the round again in a fresh process (mk/flow.mk, eco_attempts), whose
# repair repeats the same changes at the pinned thread count, and here every net on the cells
# of those pins loses its wire before the router starts.
proc eco_detailed_route {label drc_report log_file} {
    set block [ord::get_db_block]
    set stem [file join $::env(RESULTS_DIR) [string tolower $label]]
    set route_args [list -output_drc $drc_report -verbose 1]
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
        lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }

    set pins {}
    if {[file exists ${stem}_blocked_pins.txt]} {
        set file [open ${stem}_blocked_pins.txt]
        set pins [split [string trim [read $file]] "\n"]
        close $file
    }
    set removed 0
    foreach pin $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "$label: the cell of pin $pin, on which an earlier attempt stopped, is not in the block"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr removed
            }
        }
    }
    if {[llength $pins] > 0} {
        puts "$label: [llength $pins] pins on which earlier attempts stopped; $removed wires of their cells' nets removed"
    }

    file delete -force $drc_report
    if {[catch {detailed_route {*}$route_args} message]} {
        set log [open $log_file]
        set text [read $log]
        close $log
        set new {}
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text] {
            if {[lsearch -exact $pins $pin] < 0 && [lsearch -exact $new $pin] < 0} {
                lappend new $pin
            }
        }
        if {[llength $new] == 0} {
            error "$label: detailed routing stopped on no new pin without access: $message"
        }
        set file [open ${stem}_blocked_pins.txt a]
        puts $file [join $new "\n"]
        close $file
        set file [open ${stem}_stopped w]
        puts $file $message
        close $file
        error "$label: detailed routing stopped ($message) on [join $new {, }]; the round is run again in a fresh process"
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
