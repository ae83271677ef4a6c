# ----------------------------------------------------------------------
# eco6.tcl                  closing ECO round: mends in place on the routed block
# ----------------------------------------------------------------------

# The last misses of a routed block are few (r12 after the swap round: six setup endpoints, 19
# data pins over 75 ps and one clock pin behind a gate at 80.5 ps, signoff-11), and the rounds
# that mend by new buffers and design repair lost 8 to 59 ps between their estimate and their
# routes (closure-13). This round adds no buffer on a setup path. It
#   1. with ECO6_MOVES 1 (off by default), moves a delay or buffer cell whose one load is slow
#      to beside that load, so that its driver takes the wire;
#   2. resizes the driver of every other slow net to the smallest size of the same function and
#      threshold that brings its loads within the round's limit, or failing that to a faster
#      threshold, judged on the routed parasitics, which the net keeps since its pins stay where
#      they are;
#   3. mends setup by threshold swaps and upsizing alone, then by a delay cell in front of the
#      clock pin of a capturing register or of a clock gate whose enable misses (useful skew);
#   4. mends hold, if the changes broke it, by the HB delay cells;
#   5. legalises the changed cells with every other cell locked, and takes back, once, a resize
#      whose cell the legaliser moved more than ECO6_MOVE_LIMIT um;
# and repeats these steps, up to ECO6_ROUNDS times, on parasitics made consistent after the
# legalisation (the nets of every cell that moved on the placement estimate), since the
# legaliser's moves and the resizes taken back leave slow nets and misses of their own (trial
# e6t5, closure-14). Then it routes the changed nets again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_routed.odb 6_1_fill.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set hb_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_dont_use $hb_cells

# The SPEF is read for each corner (eco4.tcl).
proc read_spef_corners {file} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $file
    }
}
# ECO6_PARASITICS=placement times a database without routes on the placement estimate, for a
# scratch trial of the round's steps before routing; the stage itself reads the extraction.
set spef $::env(RESULTS_DIR)/6_1_routed.spef
set on_estimate [env_var_equals ECO6_PARASITICS placement]
if {$on_estimate} {
    estimate_parasitics -placement
} else {
    read_spef_corners $spef
}

proc slack_ps {min_max} {
    return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

proc eco6_report {label} {
    puts "ECO6 $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    puts "ECO6 $label: [sta::max_slew_violation_count] slew and\
          [sta::max_capacitance_violation_count] capacitance violations"
}
eco6_report "before repair"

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
set master_before [dict create]
set location_before [dict create]
foreach inst [$block getInsts] {
    dict set inst_before [$inst getName] [inst_state $inst]
    dict set master_before [$inst getName] [$inst getMaster]
    dict set location_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set net_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set net_before [$net getName] [net_state $net]
    }
}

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

# ----------------------------------------------------------------------
# Pins and sizes
# ----------------------------------------------------------------------

proc sta_pin {iterm} {
    return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_slew {iterm} {
    upvar #0 to_ps to_ps
    set pin [sta_pin $iterm]
    if {[llength $pin] != 1} {
        return 0.0
    }
    set slew [get_property $pin slew_max]
    return [expr {[string is double -strict $slew] ? $slew * $to_ps : 0.0}]
}

proc port_slew {bterm} {
    upvar #0 to_ps to_ps
    set port [get_ports -quiet [$bterm getName]]
    if {[llength $port] != 1} {
        return 0.0
    }
    set slew [get_property [sta::get_port_pin $port] slew_max]
    return [expr {[string is double -strict $slew] ? $slew * $to_ps : 0.0}]
}

# Worst load transition of a net: its input pins and its output ports. The timer's pin property
# reads an output port's transition below its path reports (60.2 to 61.4 ps against 76 to 78 ps
# on eco-9, eco3.mk), so a port counts as its transition plus the distance between the data
# limit and ECO6_PORT_SLEW.
proc net_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set worst [expr {max($worst, [pin_slew $iterm])}]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            set worst [expr {max($worst, [port_slew $bterm] + $::env(ECO6_DATA_SLEW) - $::env(ECO6_PORT_SLEW))}]
        }
    }
    return $worst
}

proc distance {inst_a inst_b} {
    upvar #0 dbu dbu
    lassign [$inst_a getLocation] ax ay
    lassign [$inst_b getLocation] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# Larger sizes of a cell's function and threshold, smallest drive first. ASAP7 names a size
# x<drive>[f], with p for a decimal point (xp67, x1p5); the larger sizes taken here are whole.
proc drive_of {size} {
    return [expr {[string map {p .} [string trimright $size f]] + ([string match *f $size] ? 0.01 : 0)}]
}
proc larger_sizes {master} {
    if {![regexp {^(.+)x([0-9p]+f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> function size flavour]} {
        return {}
    }
    set drive [drive_of $size]
    set sizes [dict create]
    foreach lib_cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavour] {
        set name [get_name $lib_cell]
        if {[dict exists $sizes $name] || [barred $name] ||
            ![regexp {^(.+)x([0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $name -> other_function other] ||
            $other_function ne $function || [string first p $other] >= 0 ||
            [drive_of $other] <= $drive} {
            continue
        }
        set candidate [[ord::get_db] findMaster $name]
        if {$candidate ne "NULL" && [$candidate getType] eq "CORE"} {
            dict set sizes $name [list [drive_of $other] $candidate]
        }
    }
    return [lmap entry [lsort -real -index 0 [dict values $sizes]] {lindex $entry 1}]
}

# The same cell in the thresholds that drive harder than its own, the next first (R, then L,
# then SL).
proc faster_flavours {master} {
    if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> cell flavour]} {
        return {}
    }
    set order {R L SL}
    set faster {}
    foreach other [lrange $order [expr {[lsearch -exact $order $flavour] + 1}] end] {
        set name ${cell}_ASAP7_75t_$other
        set candidate [[ord::get_db] findMaster $name]
        if {$candidate ne "NULL" && ![barred $name] && [llength [get_lib_cells -quiet */$name]] > 0} {
            lappend faster $candidate
        }
    }
    return $faster
}

# A cell that the flow's cell lists bar (DONT_USE_CELLS) is never chosen.
proc barred {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------
# Slow nets
# ----------------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
if {!$on_estimate} {
    global_route -start_incremental
}

sta::find_timing_cmd 1
set clock_limit $::env(ECO6_CLOCK_SLEW)
set data_limit  $::env(ECO6_DATA_SLEW)

# Signal and clock nets with a load over their limit, each as {net kind worst}
proc find_slow_nets {} {
    global block clock_limit data_limit
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set pin [sta_pin [$net getFirstOutput]]
        if {[llength $pin] != 1} {
            continue
        }
        set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
        set limit [expr {$kind eq "clock" ? $clock_limit : $data_limit}]
        set worst [net_load_slew $net]
        if {$worst > $limit} {
            lappend slow_nets [list $net $kind $worst]
        }
    }
    return $slow_nets
}

set moved_cells {}
set resized_cells [dict create]

# Mends each slow net by a move or a resize; returns the names of the nets it could not mend.
proc mend_slow_nets {round} {
    global block dbu clock_limit data_limit moved_cells resized_cells
    set slow_nets [find_slow_nets]
    puts "ECO6 round $round: [llength $slow_nets] nets with a load over $clock_limit ps (clock) or\
          $data_limit ps (data)"
    set moved 0
    set resized 0
    set unmended {}
    foreach entry $slow_nets {
        lassign $entry net kind worst
        set limit  [expr {$kind eq "clock" ? $clock_limit : $data_limit}]
        set driver [$net getFirstOutput]
        set source [$driver getInst]
        set master [$source getMaster]
        set loads  [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]

        # 1. With ECO6_MOVES 1, a delay cell or buffer with one load, not held, goes beside that
        # load, if a cell other than a delay cell drives it: the wire then hangs on that driver.
        # Off by default: the placement estimate misjudges the long wire that the driver then
        # takes (eco-26: a BUFx3 moved 57 um read 243 ps at its input once routed, closure-16).
        set upstream "NULL"
        if {$::env(ECO6_MOVES) == 1 && [regexp {^(HB|BUF)} [$master getName]] &&
            [[$source findITerm A] getNet] ne "NULL"} {
            set upstream [[[$source findITerm A] getNet] getFirstOutput]
        }
        if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && ![$source isDoNotTouch] &&
            [regexp {^(HB|BUF)} [$master getName]] && $upstream ne "NULL" &&
            ![string match HB* [[[$upstream getInst] getMaster] getName]] &&
            [distance $source [[lindex $loads 0] getInst]] > $::env(ECO6_MOVE_REACH)} {
            set load [[lindex $loads 0] getInst]
            lassign [$load getLocation] x y
            set reach [distance $source $load]
            $source setLocation $x $y
            $source setPlacementStatus PLACED
            if {[lsearch -exact $moved_cells [$source getName]] < 0} {
                lappend moved_cells [$source getName]
            }
            incr moved
            puts [format "ECO6 %s net %-50s %5.1f ps: %s (%s) moved %.1f um to its load %s" $kind \
                [$net getName] $worst [$source getName] [$master getName] $reach [$load getName]]
            continue
        }

        # The same for a buffer whose one load is an output port: it goes to the port's pin.
        if {[llength $loads] == 0 && [llength [$net getBTerms]] == 1 && ![$source isDoNotTouch] &&
            [regexp {^BUF} [$master getName]] && $upstream ne "NULL" &&
            ![string match HB* [[[$upstream getInst] getMaster] getName]]} {
            set bterm [lindex [$net getBTerms] 0]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lassign [$source getLocation] source_x source_y
            set reach [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
            if {$reach > $::env(ECO6_MOVE_REACH)} {
                $source setLocation $x $y
                $source setPlacementStatus PLACED
                if {[lsearch -exact $moved_cells [$source getName]] < 0} {
                    lappend moved_cells [$source getName]
                }
                incr moved
                puts [format "ECO6 %s net %-50s %5.1f ps: %s (%s) moved %.1f um to its port %s" $kind \
                    [$net getName] $worst [$source getName] [$master getName] $reach [$bterm getName]]
                continue
            }
        }

        # 2. Otherwise the driver takes the smallest larger size that meets the limit, less
        # 3 ps. Clock gates and held cells keep their size.
        if {[$source isDoNotTouch] || [string match ICG* [$master getName]]} {
            lappend unmended [list [$net getName] $worst "driver [$source getName] ([$master getName]) is held"]
            continue
        }
        set best {}
        foreach candidate [larger_sizes $master] {
            $source swapMaster $candidate
            set slew [net_load_slew $net]
            set best [list $candidate $slew]
            if {$slew <= $limit - 3} {
                break
            }
        }
        # Where no larger size meets it, a faster threshold of the largest size tried (or of the
        # cell itself) drives harder: SDFHx4, AOI221x1 and NAND2x2 have no larger size.
        if {$best eq {} || [lindex $best 1] > $limit - 3} {
            foreach candidate [faster_flavours [expr {$best eq {} ? $master : [lindex $best 0]}]] {
                $source swapMaster $candidate
                set slew [net_load_slew $net]
                if {$best eq {} || $slew < [lindex $best 1]} {
                    set best [list $candidate $slew]
                }
                if {$slew <= $limit - 3} {
                    break
                }
            }
            if {$best ne {}} {
                $source swapMaster [lindex $best 0]
            }
        }
        if {$best eq {}} {
            lappend unmended [list [$net getName] $worst "no larger size or faster threshold of [$master getName]"]
            continue
        }
        lassign $best candidate slew
        if {$slew >= $worst} {
            $source swapMaster $master
            lappend unmended [list [$net getName] $worst "no larger size of [$master getName] helps"]
            continue
        }
        if {![dict exists $resized_cells [$source getName]]} {
            dict set resized_cells [$source getName] $master
        }
        incr resized
        puts [format "ECO6 %s net %-50s %5.1f ps: driver %s %s to %s, %.1f ps" $kind [$net getName] $worst \
            [$source getName] [$master getName] [$candidate getName] $slew]
        if {$slew > $limit} {
            lappend unmended [list [$net getName] $slew "largest size [$candidate getName] of [$source getName]"]
        }
    }
    puts "ECO6 round $round: $moved cells moved to their loads, $resized drivers resized,\
          [llength $unmended] nets not mended"
    foreach entry $unmended {
        puts [format "ECO6 not mended: %-50s %5.1f ps, %s" {*}$entry]
    }
    return [lmap entry $unmended {lindex $entry 0}]
}

# Nets whose connections changed (new nets among them) and every net of a cell that stands
# elsewhere than it did (moved to its load, or by the legaliser) take the placement estimate,
# every other net its routed values (spef_without.py, as in eco4.tcl): a cell resized in place
# keeps its pins where they were, so its nets keep the values of their wires. The repairs need
# the parasitics so made consistent after any change made through the database.
proc estimated_nets {} {
    upvar #0 block block net_before net_before location_before location_before
    set names [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $location_before $name] &&
            [dict get $location_before $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set names [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_state $net]} {
            dict set names $name 1
        }
    }
    return [dict keys $names]
}

proc refresh_parasitics {label} {
    upvar #0 spef spef on_estimate on_estimate
    set estimated [estimated_nets]
    set list_file $::env(RESULTS_DIR)/6_6_estimated_nets.txt
    set handle [open $list_file w]
    puts $handle [join $estimated \n]
    close $handle
    estimate_parasitics -placement
    if {!$on_estimate} {
        set kept $::env(RESULTS_DIR)/6_6_routed_kept.spef
        puts [exec python3 $::env(PROJECT_ROOT)/flow/spef_without.py $spef $list_file $kept]
        read_spef_corners $kept
    }
    puts "ECO6 parasitics $label: [llength $estimated] nets on the placement estimate"
}

# ----------------------------------------------------------------------
# Setup, hold and legalisation, in rounds
# ----------------------------------------------------------------------

# A cell that the legaliser moves makes its nets' routed values void, and a moved cell's input
# net or a resize taken back can be slow again. So the round is repeated, up to ECO6_ROUNDS
# times, on the parasitics made consistent after each legalisation, until setup and hold meet
# and no slow net is left that a move or resize can mend.

# A register whose setup miss remains gets a delay cell in front of its clock pin (useful
# skew), if the paths that it launches keep the setup margin and its data and scan inputs the
# hold margin after the shift. r12's last misses end at the request queue's recent_command
# registers, captured through an upsized gate 122 ps before their launch registers' clock
# (closure-13). The new cell stands beside the register and drives its clock pin alone; its
# short net is timed without wire, the leaf net on its routed values.
proc pin_ps {pin property} {
    upvar #0 to_ps to_ps
    set value [get_property $pin $property]
    return [expr {[string is double -strict $value] ? $value * $to_ps : 1e6}]
}

# The sinks that a clock pin's shift moves with it: the clock pins reached from a cell's output
# through the tree's buffers, delay cells and further gates, each as {instance pin}.
proc clock_sinks {inst} {
    set sinks {}
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach load [$net getITerms] {
                if {[$load getIoType] ne "INPUT"} {
                    continue
                }
                set cell [$load getInst]
                if {[regexp {^(BUF|HB|INV|ICG)} [[$cell getMaster] getName]] &&
                    [[$load getMTerm] getName] in {A CLK}} {
                    lappend queue $cell
                } else {
                    lappend sinks [list $cell $load]
                }
            }
        }
    }
    return $sinks
}

# Worst setup slack (ps) of the endpoints other than one pin, over every path group
proc worst_other_setup {pin} {
    upvar #0 to_ps to_ps
    set worst 1e6
    foreach path [find_timing_paths -path_delay max -group_path_count 2 -endpoint_path_count 1] {
        if {[get_full_name [get_property $path endpoint]] ne [get_full_name $pin]} {
            set worst [expr {min($worst, [get_property $path slack] * $to_ps)}]
        }
    }
    return $worst
}

# Worst hold slack (ps) of the gate's enable and test enable and of the inputs of its sinks,
# their clock pins apart
proc gate_hold {gate sinks} {
    set worst 1e6
    foreach name {ENA SE} {
        set sta [sta_pin [$gate findITerm $name]]
        if {[llength $sta] == 1} {
            set worst [expr {min($worst, [pin_ps $sta slack_min])}]
        }
    }
    foreach sink $sinks {
        lassign $sink inst clock_iterm
        foreach iterm [$inst getITerms] {
            if {$iterm eq $clock_iterm || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set sta [sta_pin $iterm]
            if {[llength $sta] == 1} {
                set worst [expr {min($worst, [pin_ps $sta slack_min])}]
            }
        }
    }
    return $worst
}

# A clock gate's enable whose setup miss remains (r12: the read buffer's unit gate, whose enable
# ORs eleven terms, eco-25) gets the delay cell in front of the gate's clock pin. The gate and
# every sink behind it then take the same shift: the paths that end at them gain it, those that
# their registers launch lose it, and those from their registers to the gate's own enable keep
# their slack. Since which paths gain is known only by timing them, each delay cell is tried and
# kept if the enable's slack rises, the worst other endpoint keeps the setup margin or, if it
# was below, its slack, and the gate's and its sinks' inputs lose at most ECO6_GATE_HOLD_LOSS ps
# below the hold margin or, if they were below, below their slack; the hold repair that follows
# in the round mends that loss on paths that the shift gave as much setup slack. The cells are
# tried in the order of ECO6_GATE_SKEW_CELLS, the smallest shift first (the gate's clock pin
# loads a small buffer heavily: on the tree's database a BUFx2 in front of the read buffer's
# unit gate shifted it 26.7 ps, trial gs1 in closure-16). The first cell that brings the enable
# to the margin is kept, or else the one that raises it most.
proc skew_gate {gate pin} {
    upvar #0 block block
    set name [$gate getName]
    set sinks [clock_sinks $gate]
    set enable_before [pin_ps $pin slack_max]
    set other_before [worst_other_setup $pin]
    set hold_before [gate_hold $gate $sinks]
    set other_floor [expr {min($other_before, $::env(ECO6_SETUP_MARGIN))}]
    set hold_floor [expr {min($hold_before, $::env(ECO6_HOLD_MARGIN)) - $::env(ECO6_GATE_HOLD_LOSS)}]
    puts [format "ECO6 gate skew: %s enable %.1f ps, %d sinks, worst other endpoint %.1f ps, hold %.1f ps" \
        $name $enable_before [llength $sinks] $other_before $hold_before]
    set clock_iterm [$gate findITerm CLK]
    set clock_pin [sta_pin $clock_iterm]
    set arrival [pin_ps $clock_pin arrival_max_rise]
    set root [$clock_iterm getNet]
    set cell_name ${name}_skew
    regsub -all {[^A-Za-z0-9_]} $cell_name "_" cell_name
    set best {}
    foreach master_name $::env(ECO6_GATE_SKEW_CELLS) {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            continue
        }
        set delay_cell [odb::dbInst_create $block $master $cell_name]
        set net [odb::dbNet_create $block ${cell_name}_net]
        $net setSigType CLOCK
        $clock_iterm disconnect
        [$delay_cell findITerm A] connect $root
        [$delay_cell findITerm Y] connect $net
        $clock_iterm connect $net
        lassign [$gate getLocation] x y
        $delay_cell setLocation $x $y
        $delay_cell setPlacementStatus PLACED
        set shift [expr {[pin_ps $clock_pin arrival_max_rise] - $arrival}]
        set enable [pin_ps $pin slack_max]
        set other [worst_other_setup $pin]
        set hold [gate_hold $gate $sinks]
        set fits [expr {$shift <= $::env(ECO6_SKEW_MAX) && $enable > $enable_before &&
                        $other >= $other_floor && $hold >= $hold_floor}]
        puts [format "ECO6 gate skew: %s with %s: clock %+.1f ps, enable %.1f ps, worst other %.1f ps, hold %.1f ps%s" \
            $name $master_name $shift $enable $other $hold [expr {$fits ? "" : ": not taken"}]]
        $clock_iterm disconnect
        odb::dbInst_destroy $delay_cell
        odb::dbNet_destroy $net
        $clock_iterm connect $root
        if {$fits && ($best eq {} || $enable > [lindex $best 1])} {
            set best [list $master $enable]
        }
        if {$fits && $enable >= $::env(ECO6_SETUP_MARGIN)} {
            break
        }
    }
    if {$best eq {}} {
        puts "ECO6 gate skew: $name: no delay cell fits: left"
        return 0
    }
    set delay_cell [odb::dbInst_create $block [lindex $best 0] $cell_name]
    set net [odb::dbNet_create $block ${cell_name}_net]
    $net setSigType CLOCK
    $clock_iterm disconnect
    [$delay_cell findITerm A] connect $root
    [$delay_cell findITerm Y] connect $net
    $clock_iterm connect $net
    lassign [$gate getLocation] x y
    $delay_cell setLocation $x $y
    $delay_cell setPlacementStatus PLACED
    puts [format "ECO6 gate skew: %s: %s kept, enable %.1f ps" $name [[lindex $best 0] getName] \
        [pin_ps $pin slack_max]]
    return 1
}

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

proc legalise_changed {} {
    upvar #0 block block inst_before inst_before
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $inst_before $name] &&
            [dict get $inst_before $name] eq [inst_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "ECO6: [llength $locked] unchanged cells locked for legalisation"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Registers keep their size and threshold in setup repair (their clock pins are the tree's
# loads).
set_dont_use [get_lib_cells {*/SDF* */DFF*}]
set skewed {}
set taken_back_cells {}
set limit_dbu [expr {round($::env(ECO6_MOVE_LIMIT) * $dbu)}]
for {set round 1} {$round <= $::env(ECO6_ROUNDS)} {incr round} {
    set unmended [mend_slow_nets $round]
    refresh_parasitics "round $round, after the slow-load mends"
    eco6_report "round $round, after the slow-load mends"

    # Setup by threshold swaps and upsizing only: no buffer, no pin swap, no clone, nothing
    # removed.
    if {[slack_ps max] < $::env(ECO6_SETUP_MARGIN)} {
        log_cmd repair_timing -setup -sequence $::env(ECO6_SEQUENCE) \
            -setup_margin $::env(ECO6_SETUP_MARGIN) -repair_tns 100 \
            -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
            -skip_size_down -skip_last_gasp -verbose
        eco6_report "round $round, after setup repair"
    }

    set skewed_before [llength $skewed]
    if {[slack_ps max] < $::env(ECO6_SETUP_MARGIN) && $::env(ECO6_SKEW_MAX) > 0} {
        set unit_ps [expr {[sta::unit_scale time] / 1e-12}]
        set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max [expr {$::env(ECO6_SETUP_MARGIN) / $unit_ps}]]
        puts "ECO6 skew: [llength $ends] endpoints under the setup margin"
        # The endpoint pins are taken first: a later search (skew_gate's) frees the path ends.
        set end_pins [lmap end $ends {get_property $end endpoint}]
        foreach pin $end_pins {
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] != 1} {
                puts [format "ECO6 skew: endpoint %s (%.1f ps) is a port: left" [get_full_name $pin] \
                    [pin_ps $pin slack_max]]
                continue
            }
            set reg [sta::sta_to_db_inst $cell]
            if {$reg ne "NULL" && $reg ne "" && [string match ICG* [[$reg getMaster] getName]] &&
                [string match */ENA [get_full_name $pin]]} {
                if {[lsearch -exact $skewed [$reg getName]] < 0 && [skew_gate $reg $pin]} {
                    lappend skewed [$reg getName]
                }
                continue
            }
            if {$reg eq "NULL" || $reg eq "" || ![regexp {^(SDF|DFF)} [[$reg getMaster] getName]]} {
                puts [format "ECO6 skew: endpoint %s (%.1f ps) is not a register's: left" \
                    [get_full_name $pin] [pin_ps $pin slack_max]]
                continue
            }
            if {[lsearch -exact $skewed [$reg getName]] >= 0} {
                continue
            }
            set need [expr {$::env(ECO6_SETUP_MARGIN) - [pin_ps $pin slack_max]}]
            set clock_iterm [$reg findITerm CLK]
            set launch 1e6
            set hold 1e6
            foreach iterm [$reg getITerms] {
                set sta [sta_pin $iterm]
                if {[llength $sta] != 1 || [$iterm getNet] eq "NULL" || $iterm eq $clock_iterm} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    set launch [expr {min($launch, [pin_ps $sta slack_max])}]
                } elseif {[$iterm isInputSignal]} {
                    set hold [expr {min($hold, [pin_ps $sta slack_min])}]
                }
            }
            set room [expr {min($launch - $::env(ECO6_SETUP_MARGIN), $hold - $::env(ECO6_HOLD_MARGIN),
                                $::env(ECO6_SKEW_MAX))}]
            if {$clock_iterm eq "NULL" || $need > $room} {
                puts [format "ECO6 skew: %s needs %.1f ps, room %.1f ps (launch %.1f, hold %.1f): left" \
                    [$reg getName] $need $room $launch $hold]
                continue
            }
            set clock_pin [sta_pin $clock_iterm]
            set arrival [pin_ps $clock_pin arrival_max_rise]
            set leaf [$clock_iterm getNet]
            set name [$reg getName]_skew
            regsub -all {[^A-Za-z0-9_]} $name "_" name
            set chosen {}
            foreach master_name $::env(ECO6_SKEW_CELLS) {
                set master [[ord::get_db] findMaster $master_name]
                if {$master eq "NULL"} {
                    continue
                }
                set delay_cell [odb::dbInst_create $block $master $name]
                set net [odb::dbNet_create $block ${name}_net]
                $net setSigType CLOCK
                $clock_iterm disconnect
                [$delay_cell findITerm A] connect $leaf
                [$delay_cell findITerm Y] connect $net
                $clock_iterm connect $net
                lassign [$reg getLocation] x y
                $delay_cell setLocation $x $y
                $delay_cell setPlacementStatus PLACED
                set shift [expr {[pin_ps $clock_pin arrival_max_rise] - $arrival}]
                if {$shift >= $need && $shift <= $room} {
                    set chosen [list $master_name $shift]
                    break
                }
                $clock_iterm disconnect
                odb::dbInst_destroy $delay_cell
                odb::dbNet_destroy $net
                $clock_iterm connect $leaf
            }
            if {$chosen eq {}} {
                puts [format "ECO6 skew: %s needs %.1f ps, room %.1f ps: no delay cell fits" \
                    [$reg getName] $need $room]
                continue
            }
            lappend skewed [$reg getName]
            puts [format "ECO6 skew: %s needs %.1f ps (launch %.1f, hold %.1f): %s, clock %+.1f ps, setup %.1f ps" \
                [$reg getName] $need $launch $hold {*}$chosen [pin_ps $pin slack_max]]
        }
        if {[llength $skewed] > $skewed_before} {
            refresh_parasitics "round $round, after useful skew"
        }
        eco6_report "round $round, after useful skew on [expr {[llength $skewed] - $skewed_before}] registers and gates"
    }

    if {[slack_ps min] < $::env(ECO6_HOLD_MARGIN)} {
        set ::env(HOLD_SLACK_MARGIN) $::env(ECO6_HOLD_MARGIN)
        unset_dont_use $hb_cells
        if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
                        -max_passes 2} message]} {
            puts "ECO6 hold repair stopped: $message"
        }
        set_dont_use $hb_cells
        eco6_report "round $round, after hold repair"
    }

    # Legalisation with unchanged cells locked. A cell that changed size or threshold in place
    # and that the legaliser moved more than ECO6_MOVE_LIMIT um takes back its old master and
    # place, once: the next round may make the change again, and then keeps the legaliser's
    # place, its nets being on the estimate.
    for {set pass 1} {$pass <= 3} {incr pass} {
        legalise_changed
        set taken_back 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $location_before $name] || [lsearch -exact $moved_cells $name] >= 0 ||
                [dict exists $taken_back_cells $name]} {
                continue
            }
            lassign [dict get $location_before $name] x y orient
            lassign [$inst getLocation] new_x new_y
            if {abs($new_x - $x) + abs($new_y - $y) <= $limit_dbu} {
                continue
            }
            set before [dict get $master_before $name]
            puts [format "ECO6 %s (%s) moved %.2f um by the legaliser: back to %s" $name \
                [[$inst getMaster] getName] [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}] \
                [$before getName]]
            $inst swapMaster $before
            $inst setOrient $orient
            $inst setLocation $x $y
            dict unset resized_cells $name
            dict set taken_back_cells $name $round
            incr taken_back
        }
        puts "ECO6 round $round, legalisation pass $pass: $taken_back changes taken back"
        if {$taken_back == 0} {
            break
        }
    }
    refresh_parasitics "round $round, after legalisation"
    eco6_report "round $round, after legalisation"

    # Done when setup and hold meet and every slow net left is one that this round's moves and
    # resizes could not mend
    set left [lmap entry [find_slow_nets] {[lindex $entry 0] getName}]
    set mendable [lmap name $left {expr {[lsearch -exact $unmended $name] < 0 ? $name : [continue]}}]
    set setup [slack_ps max]
    set hold [slack_ps min]
    puts [format "ECO6 round %d: setup %.2f ps, hold %.2f ps, %d slow nets, %d of them not met by this round" \
        $round $setup $hold [llength $left] [llength $mendable]]
    if {$setup >= 0 && $hold >= 0 && [llength $mendable] == 0} {
        break
    }
}
check_placement -verbose
foreach name $moved_cells {
    set inst [$block findInst $name]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set load [lindex [lmap iterm [[$output getNet] getITerms] {
        expr {[$iterm getIoType] eq "INPUT" ? [$iterm getInst] : [continue]}
    }] 0]
    if {$load eq ""} {
        puts "ECO6 moved cell $name placed at ([join [$inst getLocation] {, }]), its load a port"
        continue
    }
    puts [format "ECO6 moved cell %-50s placed %.1f um from its load %s" $name [distance $inst $load] \
        [$load getName]]
}

report_check_types -max_slew -violators -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 5 -format end
set changed [changed_nets]
orfs_write_db $::env(RESULTS_DIR)/6_1_repaired.odb
if {[env_var_equals ECO6_STOP_BEFORE_ROUTE 1]} {
    exit
}

# ----------------------------------------------------------------------
# Routing of the changed nets, and fill
# ----------------------------------------------------------------------

set rewired 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "ECO6: [dict size $changed] nets changed, $rewired wires removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco6.rpt

source $::env(PROJECT_ROOT)/flow/eco_route.tcl
eco_detailed_route ECO6 $::env(REPORTS_DIR)/6_6_eco_drc.rpt $::env(LOG_DIR)/6_6_eco.log

filler_placement $::env(FILL_CELLS)
set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
    $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

# Every signal net of two or more pins has a wire (the swap round once left 163 without one).
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        incr unwired
        if {$unwired <= 10} {
            puts "ECO6 net without a wire: [$net getName]"
        }
    }
}
if {$unwired > 0} {
    error "ECO6: $unwired signal nets without a wire"
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

# Written before the cut resistances are set, which the database is not to keep
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

source $::env(PROJECT_ROOT)/flow/cut_rc.tcl
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
read_spef_corners $::env(RESULTS_DIR)/6_1_fill.spef
eco6_report "after routing, extracted with via resistance"
report_check_types -max_slew -violators -digits 1
report_checks -path_delay max -group_path_count 10 -format end
