# ----------------------------------------------------------------------
# grt_layers.tcl            global-route capacity by layer
# ----------------------------------------------------------------------

# Detailed routing spends its time on M2 and M3, where route-3's first pass left 30,356 of its
# 38,178 violations (M2 end-of-line alone 13,203), and its M2 markers rise with the guides' M2
# use (69 per 10 um bin at 80 to 90%, 106 above). The guides leave more room on M2 and M3 and send
# longer wires up, where M5 to M7 stood at 21% to 48%. In trial grt-3 this took the bins with M2
# at 85% or more from 7 to 0, for 1.4% more wire. The placer keeps the flat adjustment of
# fastroute.tcl, so that it does not inflate cells for the lower layers' loss.
set_global_routing_layer_adjustment M2    0.55
set_global_routing_layer_adjustment M3    0.42
set_global_routing_layer_adjustment M4    0.25
set_global_routing_layer_adjustment M5    0.22
set_global_routing_layer_adjustment M6-M7 0.10

# Clock trunk spacing
# The tree gives its trunk nets double spacing on every layer, which the router cannot honour at
# the M1 and M2 pins of the dense rows (2,176 markers of route-3 on those 607 nets). The rule now
# applies on M5 to M7 only, where the trunk runs.
create_ndr -name clock_upper -spacing {M1:M4 *1 M5:M7 *2} -width *1
set clock_upper [[ord::get_db_block] findNonDefaultRule clock_upper]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule $clock_upper
    }
}

# Repair after global routing runs setup and hold in one call; it is split here.
# Setup is repaired without reconvergence pessimism removal, which costs seconds a move at this
# size, with a margin of its own: r7's worst setup slack fell from +0.19 ps after this repair to
# -26.9 ps routed (grt-r7, signoff-3). Buffer removal is off, since it joins nets that the
# slew repair had split (r7 left 305 pins over 75 ps at the global-route estimate after this
# repair). Hold then gets delay cells on the scan inputs and on data inputs with setup room
# (flow/scan_hold.tcl), and hold repair, with the pessimism removal on, takes the rest to its own
# margin unless GRT_HOLD_REPAIR is 0. Slew and capacitance are repaired once more at the end, with
# the margin that the routed slews need over the estimate (r7: 1.18 times on average).
source $::env(PROJECT_ROOT)/flow/port_hold.tcl
source $::env(PROJECT_ROOT)/flow/scan_hold.tcl
# Scan inputs first get their delay cells on the placement estimate, before anything is routed.
# At that point an insertion is cheap; with the routes in place, r8's 8,900 insertions took over
# 45 minutes. The pass after global routing then mends only what the estimate misjudged.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
pad_hold_endpoints grt_placed -placement scan $::env(PLACED_SCAN_HOLD_MARGIN) 4
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Design and setup repair leave the HB delay cells to hold repair. Left free here, setup repair
# put three HB2xp67 cells (129 ps) on the worst routed path of r10 where BUFx2 cells give about
# 20 ps each.
set ::hb_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_dont_use $::hb_cells

set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN)  $::env(GRT_SLEW_MARGIN)
if {[info procs repair_timing_both] eq ""} {
    rename repair_timing_helper repair_timing_both
    proc repair_timing_helper {args} {
        set ::env(SETUP_SLACK_MARGIN)  $::env(GRT_SETUP_MARGIN)
        set ::env(SKIP_BUFFER_REMOVAL) 1
        set ::sta_crpr_enabled 0
        repair_timing_both -setup {*}$args
        set ::sta_crpr_enabled 1
        unset_dont_use $::hb_cells
        pad_port_hold grt -global_routing
        pad_hold_endpoints grt -global_routing scan $::env(GRT_SCAN_HOLD_MARGIN) 4
        pad_hold_endpoints grt -global_routing data $::env(GRT_HOLD_MARGIN) 4
        set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
        if {$::env(GRT_HOLD_REPAIR) &&
            [catch {repair_timing_both -hold -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
                        -max_passes $::env(HOLD_MAX_PASSES) {*}$args} message]} {
            puts "Hold repair stopped: $message"
        }
        set_dont_use $::hb_cells
        repair_design_helper
        puts "After repair at global routing"
        report_worst_slack -max
        report_worst_slack -min
        report_tns
        report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_slew.rpt
        set report [open $::env(REPORTS_DIR)/5_1_grt_slew.rpt]
        set over [regexp -all {VIOLATED} [read $report]]
        close $report
        puts "Slew and capacitance violators: $over"
    }
}
