# ----------------------------------------------------------------------
# eco.tcl                   timing and slew repair on the routed block
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_routed.odb 6_1_fill.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The HB delay cells are kept out of every repair but hold's. Left free, design and setup repair
# took them as buffers: eco-7 inserted 634 HB "wire" and "load_slew" buffers (HB1xp67 mostly),
# which drove 200 of the 218 driver pins over the slew limit at SS in signoff-6 (wire85205:
# 280.5 ps, 135.2 ps of delay) and 217 ps of its worst setup path (-160.8 ps at SS, where the
# flow's view before routing read +11.1 ps). They are freed below for hold repair only.
set hb_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_dont_use $hb_cells

# ----------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------

# The extraction runs in a session of its own (eco_extract.tcl). Extraction rewrites every wire
# of the database it runs on and drops the router's patch shapes: r8bpre's database held 224,512
# of them, and none was left after extract_parasitics (scratch session). A database written after
# an extraction in the same session so loses them; eco-5's did, and failed DRC on V1 enclosure
# and corner spacing (signoff-5). The unchanged wires of an ECO that routes only its changed nets
# also lost them, which the router then met as violations at every cell pin.
set spef $::env(RESULTS_DIR)/6_1_routed.spef
read_spef $spef

puts "ECO before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# ----------------------------------------------------------------------
# Snapshot of placement and connectivity
# ----------------------------------------------------------------------

# The threshold flavours of a cell share its layout, so a Vt swap keeps the routing.
proc inst_state {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "" footprint
    return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

proc net_state {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}

set inst_before [dict create]
foreach inst [$block getInsts] {
    dict set inst_before [$inst getName] [inst_state $inst]
}
set net_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set net_before [$net getName] [net_state $net]
}

# A net is routed again when a pin of it was added, removed, moved or resized. Its old wire
# would otherwise stand on a pin that is no longer there.
proc drop_changed_wires {} {
    upvar #0 block block inst_before inst_before net_before net_before
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $inst_before $name] && [dict get $inst_before $name] eq [inst_state $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_state $net]} {
            dict set changed $name $net
        }
    }
    set rewired 0
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    puts "ECO: [dict size $changed] nets changed, $rewired wires removed"
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

remove_fillers

# Incremental global routing starts before any change, so that it sees every net changed below
# and gives each new guides at its end. It takes the flow's layer settings first: without them
# the clock nets that eco-5 changed got guides on M2 and M3 (r8b's split buffer net of the write
# queue's input subtree: 73 um of M3 and 45 um of M2, against M5 to M7 on route-6), and their
# registers' clock came up to 60 ps late, the hold misses of eco-5 at FF.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------
# Clock buffers
# ----------------------------------------------------------------------

# The first pass reads the routed parasitics, the later ones the placement estimate of the tree
# stage. The routed parasitics are then read back for the repair: the nets changed here keep
# their old routed values where their names stand, and new nets keep the placement estimate,
# which is also what the repair gives each net it changes.
source $::env(PROJECT_ROOT)/flow/clock_leaves.tcl
source $::env(PROJECT_ROOT)/flow/clock_roots.tcl
if {$::env(ECO_CLOCK_MEND)} {
    mend_clock_roots $::env(ECO_CLOCK_SLEW) {clk pclk}
    mend_clock_buffers $::env(ECO_CLOCK_SLEW)
    set_wire_rc -clock -layer M5
    for {set pass 1} {$pass < $::env(ECO_CLOCK_PASSES)} {incr pass} {
        estimate_parasitics -placement
        mend_clock_buffers $::env(ECO_CLOCK_SLEW)
    }
    estimate_parasitics -placement
    if {$::env(ECO_CLOCK_BALANCE)} {
        source $::env(PROJECT_ROOT)/flow/clock_balance.tcl
    }
    read_spef $spef
} elseif {$::env(ECO_CLOCK_ROOTS)} {
    # The port and gate mend alone, without the buffer mend that moved eco-5's tree buffers.
    mend_clock_roots $::env(ECO_CLOCK_SLEW) {clk pclk}
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    read_spef $spef
}

# Slew and capacitance first, then setup without reconvergence pessimism removal, which costs
# seconds a move at this size.
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN)  $::env(ECO_SLEW_MARGIN)
repair_design_helper
puts "ECO after design repair"
report_worst_slack -max
report_worst_slack -min
if {!$::env(ECO_SKIP_SETUP)} {
    set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
    set ::sta_crpr_enabled 0
    # No buffer is removed: joining the global routes of a removed buffer's two nets stops
    # incremental global routing where a route has no end at the buffer's pin (GRT-0703, both
    # ECOs of r6, in the setup repair's buffer removal).
    repair_timing_helper -setup -skip_buffer_removal
    set ::sta_crpr_enabled 1
    puts "ECO after setup repair"
    report_worst_slack -max
    report_worst_slack -min
}
# Hold is repaired to the ECO's own margin, since its routed parasitics gave the same hold as
# sign-off.
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
unset_dont_use $hb_cells
source $::env(PROJECT_ROOT)/flow/port_hold.tcl
pad_port_hold eco ""
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
                -max_passes $::env(ECO_HOLD_PASSES)} message]} {
    puts "Hold repair stopped: $message"
}

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Cells that the ECO did not touch are locked while the new and changed ones are legalised, so
# that few routed nets move; if that leaves a new cell no room, all are legalised together.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $inst_before $name] &&
        [dict get $inst_before $name] eq [inst_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO: [llength $locked] unchanged cells locked for legalisation"
if {[catch {detailed_placement} message]} {
    puts "ECO legalisation with unchanged cells locked stopped: $message"
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_repaired.odb

# ----------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------

drop_changed_wires

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# With ECO_REROUTE_ALL, every signal wire is removed and the block routed again from its guides,
# which global routing kept for the unchanged nets and made new for the changed ones (eco-5: six
# passes, 2 h 26 min). Without it only the changed nets are routed again; eco-4 did so on wires
# that an extraction in its session had stripped of their patch shapes, and its router's first
# pass stood at 1,778,700 violations at 40% (closure-6).
if {$::env(ECO_REROUTE_ALL)} {
    set removed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "ECO: all $removed signal wires removed, the block is routed again from its guides"
}

# ----------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/eco_route.tcl
eco_detailed_route ECO $::env(REPORTS_DIR)/6_1_eco_drc.rpt $::env(LOG_DIR)/6_1_eco.log

# A held instance takes no new connection, so holds are lifted while the supplies are joined.
filler_placement $::env(FILL_CELLS)
set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
    $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

# The database is written before the extraction that reports the result, which would drop the
# router's patch shapes from it.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
read_spef $::env(RESULTS_DIR)/6_1_fill.spef
puts "ECO after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
