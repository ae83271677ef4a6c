# ----------------------------------------------------------------------
# eco3.tcl                  third ECO round: clock leaves, then slew after hold
# ----------------------------------------------------------------------

# The second round (eco.tcl with flow/eco2.mk) left signoff-7 open on 59 pins over the slew
# limit at SS. Three causes, each met here:
#   - its extraction gave vias no resistance, while sign-off's does (cut_rc.tcl); this round's
#     extraction (eco3_extract.tcl) has them, so its repair reads the slews that sign-off reads;
#   - eco.tcl repairs slew before hold, so the HB delay cells of hold repair that drive long
#     nets (hold85687, the scan hold cells of global routing) were never buffered; here design
#     repair runs before setup and again after hold, with the HB cells barred from it;
#   - nine register clock pins on tree leaf nets read 45.2 to 51.7 ps; their buffers can be
#     mended (clock_leaves.tcl) on the routed parasitics, one pass, with no rebalance, which is
#     off since eco-10 (flow/eco3.mk);
#   - six output ports read 76 to 102 ps behind port buffers placed far from them; the buffers
#     are moved to their ports;
#   - on r10, chains of buffers in series on the failing setup paths held up to 174 ps of a path
#     (buffer_chains.tcl); they are taken out before design repair.
# The procedures for the snapshot, legalisation and routing follow eco.tcl's.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_routed.odb 6_1_fill.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# HB delay cells serve hold repair only (eco.tcl gives the reason).
set hb_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_dont_use $hb_cells
# No flop is resized or swapped in this round. In eco-10, setup repair made
# u_write_queue.stage_data[128] an SDFHx4 and [129] an SDFHx2; the larger flop found room only
# 22 um away (legalisation's largest move, 29.9 um), its clock leaf net was routed again at
# twice its capacitance (9.7 to 18.6 fF), and the leaf's registers read 101.3 ps of clock slew at
# FF and missed hold by up to 54.8 ps (closure-8).
set_dont_use [get_lib_cells {*/SDF* */DFF*}]

set spef $::env(RESULTS_DIR)/6_1_routed.spef
read_spef $spef

proc eco3_report {label} {
    puts "ECO3 $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    puts "ECO3 $label: [sta::max_slew_violation_count] slew and\
          [sta::max_capacitance_violation_count] capacitance violations"
}
eco3_report "before repair"

# ----------------------------------------------------------------------
# Snapshot of placement and connectivity
# ----------------------------------------------------------------------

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

# Nets with a pin added, removed, moved or resized since the snapshot
proc changed_nets {} {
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
    return $changed
}

# A net is routed again when a pin of it changed; its old wire would otherwise stand on a pin
# that is no longer there.
proc drop_changed_wires {} {
    set changed [changed_nets]
    set rewired 0
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    puts "ECO3: [dict size $changed] nets changed, $rewired wires removed"
}

# Parasitics for timing the repair: the placement estimate for every net, then the routed
# extraction read over it, except for the nets named, which keep the estimate. Read from the
# whole SPEF, a changed net takes the routed values of its old wire: a moved port buffer's input
# net would read at its old length, and the repair would leave it unbuffered.
#
# Only the port buffers' nets are named before the repair. A try of this round that named the
# mended clock nets as well read them on the estimate: setup fell to -76.6 ps after design
# repair, and setup repair, over 127 endpoints, ended at -433.0 ps in its last phase (stopped).
# The mended clock nets keep the routed values of their old wires, as in the earlier rounds.
proc read_routed_parasitics {label names} {
    upvar #0 spef spef
    set list_file $::env(RESULTS_DIR)/6_3_estimated_nets.txt
    set handle [open $list_file w]
    puts $handle [join $names \n]
    close $handle
    set kept $::env(RESULTS_DIR)/6_3_routed_kept.spef
    puts [exec python3 $::env(PROJECT_ROOT)/flow/spef_without.py $spef $list_file $kept]
    estimate_parasitics -placement
    read_spef $kept
    puts "ECO3 parasitics $label: [llength $names] nets on the estimate"
}

proc inst_nets {names} {
    set nets {}
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
    }
    return [lsort -unique $nets]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set_wire_rc -clock -layer M5

# Clock leaves, on the routed parasitics: a buffer with a load pin slower than ECO3_CLOCK_SLEW
# is upsized and moved among its loads (split where they spread). Ports and gates first, by the
# same threshold.
source $::env(PROJECT_ROOT)/flow/clock_leaves.tcl
source $::env(PROJECT_ROOT)/flow/clock_roots.tcl
# The mends run only with ECO3_CLOCK_MEND=1 (flow/eco3.mk gives eco-10's reason).
if {$::env(ECO3_CLOCK_MEND)} {
    mend_clock_roots $::env(ECO3_CLOCK_SLEW) {clk pclk}
    mend_clock_buffers $::env(ECO3_CLOCK_SLEW)
}

# Output ports. The port buffers of two noc_rsp_data outputs stand 110 and 140 um from their
# ports (output1937 at (50, 154) for noc_rsp_data[80] at (0, 65)), and those of four more are
# BUFx3 cells 35 um away; the ports read 76 to 102 ps at SS in signoff-7, and design repair
# leaves a net into a port alone, in every round so far. A port buffer whose port reads slower
# than ECO3_PORT_SLEW is made at least a BUFx6f and, if it stands over ECO3_PORT_REACH um from
# the port, moved to the core edge beside it; design repair then buffers the longer net in front
# of it. The slew read here is the timer's pin property, which reads lower than the path reports
# at these ports (61.3 against 77.8 ps at noc_rsp_data[159] on eco-9), hence the low threshold.
proc mend_output_ports {limit reach} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set to_ps [expr {[sta::unit_scale time] / 1e-12}]
    set weak  {BUFx2_ BUFx3_ BUFx4_ BUFx4f_ BUFx5_}
    sta::find_timing_cmd 1
    set mended {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set port [get_ports -quiet [$bterm getName]]
        if {[llength $port] != 1} {
            continue
        }
        set slew [expr {[get_property $port slew_max] * $to_ps}]
        if {$slew <= $limit} {
            continue
        }
        set driver [[$bterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} {
            puts [format "Output port %-24s %5.1f ps, driven by %s, not a buffer: left" \
                [$bterm getName] $slew [$inst getName]]
            continue
        }
        set action {}
        foreach size $weak {
            if {[string first $size $master] == 0} {
                regsub {^BUFx[0-9]+f?_} $master "BUFx6f_" stronger
                set stronger_master [[ord::get_db] findMaster $stronger]
                if {$stronger_master ne "NULL"} {
                    $inst swapMaster $stronger_master
                    lappend action "made $stronger"
                }
                break
            }
        }
        lassign [$bterm getFirstPinLocation] found port_x port_y
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}]
        if {$distance > $reach} {
            set width  [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set new_x [expr {min(max($port_x, [$core xMin]), [$core xMax] - $width)}]
            set new_y [expr {min(max($port_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
            $inst setLocation $new_x $new_y
            $inst setPlacementStatus PLACED
            lappend action [format "moved %.1f um to the port" $distance]
        }
        if {[llength $action] == 0} {
            lappend action [format "left (%s, %.1f um away)" $master $distance]
        } else {
            lappend mended [$inst getName]
        }
        puts [format "Output port %-24s %5.1f ps, buffer %s %s" [$bterm getName] $slew \
            [$inst getName] [join $action ", "]]
    }
    puts "Output port buffers mended: [llength $mended]"
    return $mended
}

# Slews at the moved port buffers' inputs and at their ports, which show whether the repair read
# the moved nets on the estimate.
proc report_port_buffers {names} {
    set to_ps [expr {[sta::unit_scale time] / 1e-12}]
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        set in   [get_pins -quiet $name/A]
        set net  [[$inst findITerm Y] getNet]
        foreach bterm [$net getBTerms] {
            set port [get_ports -quiet [$bterm getName]]
            puts [format "Port buffer %s: input %.1f ps, port %s %.1f ps" $name \
                [expr {[get_property $in slew_max] * $to_ps}] [$bterm getName] \
                [expr {[get_property $port slew_max] * $to_ps}]]
        }
    }
}
set port_buffers [mend_output_ports $::env(ECO3_PORT_SLEW) $::env(ECO3_PORT_REACH)]

# Buffer chains on failing setup paths are taken out (buffer_chains.tcl), read on the routed
# parasitics like the mends above. Their head nets are then read on the estimate, as are the
# port buffers' nets, so that design repair buffers them again at their new length.
source $::env(PROJECT_ROOT)/flow/buffer_chains.tcl
set chain_nets [bypass_buffer_chains $::env(ECO3_CHAIN_SLACK) $::env(ECO3_CHAIN_COUNT) \
                    $::env(ECO3_CHAIN_REACH)]

read_routed_parasitics "before design repair" [lsort -unique [concat [inst_nets $port_buffers] $chain_nets]]

set ::env(SLEW_MARGIN) $::env(ECO3_SLEW_MARGIN)
set ::env(CAP_MARGIN)  $::env(ECO3_SLEW_MARGIN)
repair_design_helper
eco3_report "after design repair"
report_port_buffers $port_buffers

# The nets into the mended port buffers are new lengths of wire read on the estimate, which
# design repair leaves up to its margin (61 to 65 ps at five of them in a try of this round,
# where routed slews have come out up to 1.18 times their estimate). Each is repaired again
# alone with the wider margin ECO3_PORT_NET_MARGIN (percent).
foreach name $port_buffers {
    set net [get_nets -of_objects [get_pins $name/A]]
    if {[catch {rsz::repair_net_cmd $net 0 $::env(ECO3_PORT_NET_MARGIN) \
                    $::env(ECO3_PORT_NET_MARGIN)} message]} {
        puts "ECO3 port net repair of [get_full_name $net] stopped: $message"
    }
}
report_port_buffers $port_buffers

set ::env(SETUP_SLACK_MARGIN) $::env(ECO3_SETUP_MARGIN)
set ::sta_crpr_enabled 0
# No buffer removal (eco.tcl: GRT-0703 in incremental global routing).
repair_timing_helper -setup -skip_buffer_removal
set ::sta_crpr_enabled 1
eco3_report "after setup repair"

set ::env(HOLD_SLACK_MARGIN) $::env(ECO3_HOLD_MARGIN)
unset_dont_use $hb_cells
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
                -max_passes $::env(ECO_HOLD_PASSES)} message]} {
    puts "Hold repair stopped: $message"
}
eco3_report "after hold repair"

# Slew again, now that the hold cells stand, with the HB cells barred so that the buffers that
# it puts behind them are real buffers. Hold is repaired once more only if this broke it, with
# no margin, so that few new delay cells come after the last slew repair.
set_dont_use $hb_cells
repair_design_helper
eco3_report "after second design repair"
if {[sta::worst_slack_cmd min] < 0} {
    unset_dont_use $hb_cells
    set ::env(HOLD_SLACK_MARGIN) 0
    if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
                    -max_passes 1} message]} {
        puts "Second hold repair stopped: $message"
    }
    eco3_report "after second hold repair"
}

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $inst_before $name] &&
        [dict get $inst_before $name] eq [inst_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO3: [llength $locked] unchanged cells locked for legalisation"
if {[catch {detailed_placement} message]} {
    puts "ECO3 legalisation with unchanged cells locked stopped: $message"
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
read_routed_parasitics "after legalisation" [lmap {name net} [changed_nets] {
    expr {[$net getSigType] eq "CLOCK" ? [continue] : $name}
}]
eco3_report "after legalisation"
report_port_buffers $port_buffers
orfs_write_db $::env(RESULTS_DIR)/6_1_repaired.odb

# ----------------------------------------------------------------------
# Routing of the changed nets, and fill
# ----------------------------------------------------------------------

drop_changed_wires
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco3.rpt

source $::env(PROJECT_ROOT)/flow/eco_route.tcl
eco_detailed_route ECO3 $::env(REPORTS_DIR)/6_3_eco_drc.rpt $::env(LOG_DIR)/6_3_eco.log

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

# Written before the extraction, which would drop the router's patch shapes, and before the
# cut resistances are set, which the database is not to keep.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

source $::env(PROJECT_ROOT)/flow/cut_rc.tcl
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
read_spef $::env(RESULTS_DIR)/6_1_fill.spef
eco3_report "after routing, extracted with via resistance"
report_port_buffers $port_buffers
