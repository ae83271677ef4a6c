# ----------------------------------------------------------------------
# cts_post.tcl              macro clock buffers, budgets, repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  $::env(MACRO_HALO)

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Clock gate drivers
# ----------------------------------------------------------------------

# The tree builder places each clock gate beside its own delay buffers, up to 90 um from the
# registers it gates, and leaves the gate's small driver to run that wire (179 ps clock
# transitions in cts-1). A gate with a load farther than 25 um gets a BUFx12f beside it.
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set reach         [expr {round(25.0 * $dbu)}]
set drivers       0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    lassign [center [$inst getBBox]] gate_x gate_y
    set far 0
    foreach load [$gated getITerms] {
        if {[$load getInst] eq $inst} {
            continue
        }
        lassign [center [$load getBBox]] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
            set far 1
            break
        }
    }
    if {!$far} {
        continue
    }
    regsub -all {[^A-Za-z0-9_]} "[$inst getName]_drive" "_" name
    set buffer [odb::dbInst_create $block $driver_master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm GCLK] disconnect
    [$inst findITerm GCLK] connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $gated
    $buffer setLocation [expr {[[$inst getBBox] xMax]}] [[$inst getBBox] yMin]
    $buffer setPlacementStatus PLACED
    incr drivers
}
puts "Clock gate drivers: $drivers"

# ----------------------------------------------------------------------
# Macro clock buffers
# ----------------------------------------------------------------------

# Each macro clock pin gets a BUFx12f in its pin channel. The buffer is fed from the net above
# the leaf buffer of the nearest flop of the same clock, so it stands where that leaf buffer
# stands and the macro is clocked with the flops.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/4_macro_clocks.rpt w]

foreach entry $::macro_clock_pins {
    lassign $entry macro_name pin_name net_name flop_names
    set macro [$block findInst $macro_name]
    set pin   [$macro findITerm $pin_name]
    lassign [center [$pin getBBox]] pin_x pin_y

    set nearest  ""
    set distance 0
    foreach flop_name $flop_names {
        set flop [$block findInst $flop_name]
        if {$flop eq "NULL"} {
            continue
        }
        lassign [center [$flop getBBox]] x y
        set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $d < $distance} {
            set nearest  $flop
            set distance $d
        }
    }

    # Without a flop on the same clock the buffer hangs on the original net.
    set tap [$block findNet $net_name]
    set leaf_driver "none"
    if {$nearest ne ""} {
        set leaf [[$nearest findITerm CLK] getNet]
        set driver [$leaf getFirstOutput]
        set tap $leaf
        if {$driver ne "NULL"} {
            set leaf_driver [[$driver getInst] getName]
            if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set tap [[[$driver getInst] findITerm A] getNet]
            }
        }
    }

    set name  "macro_clock_${macro_name}_${pin_name}"
    regsub -all {[^A-Za-z0-9_]} $name "_" name
    set inst  [odb::dbInst_create $block $buffer_master $name]
    set net   [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $tap
    [$inst findITerm Y] connect $net
    $pin connect $net

    # Out of the macro's halo, on the pin's side
    lassign [center [$macro getBBox]] macro_x macro_y
    set offset [expr {round(($halo + 1.0) * $dbu)}]
    if {$pin_x < $macro_x} {
        set x [expr {[[$macro getBBox] xMin] - $offset - [$buffer_master getWidth]}]
    } else {
        set x [expr {[[$macro getBBox] xMax] + $offset}]
    }
    $inst setLocation $x $pin_y
    $inst setPlacementStatus PLACED

    puts $report [format "%-40s %-5s tap %-40s leaf driver %s" $macro_name $pin_name [$tap getName] $leaf_driver]
}
close $report
global_connect

puts "Macro clock buffers: [llength $::macro_clock_pins]"

# ----------------------------------------------------------------------
# Clock buffers
# ----------------------------------------------------------------------

# Leaf buffers far from their loads, leaf nets spread wide and upper nets with many loads are
# mended to the transition limit with the placement estimate, before the subtrees are balanced.
source $::env(PROJECT_ROOT)/flow/clock_leaves.tcl
set_propagated_clock [all_clocks]
for {set pass 0} {$pass < $::env(CLOCK_MEND_PASSES)} {incr pass} {
    estimate_parasitics -placement
    mend_clock_buffers $::env(CLOCK_MEND_SLEW)
}

# ----------------------------------------------------------------------
# Subtree balance
# ----------------------------------------------------------------------

# The tree builder balances the gated subtrees on its own estimate, and their register means
# spread over 124 ps (cts-7). Delay cells in front of the early gates' clock pins bring each gate
# to the latest of its siblings, from the leaves upward.
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Setup is repaired with reconvergence pessimism removal off. With it on, the timer keeps an
# arrival for each launching clock pin (1,683 on one pin of cts-7) and every move took 11 to 16 s;
# without it a move takes 0.35 s, and the credit it leaves out only makes the repair pessimistic.
# Hold is repaired with it on, in full unless CTS_HOLD_REPAIR is 0, for trial trees.
# The HB delay cells are left to hold repair, as in every later repair.
# The clock cells (every cell that drives a clock net: tree buffers, balance cells and gates) are
# held through setup repair. On r11's tree the repair changed eight of them: the root buffer and
# five below it went to SLVT, and the column gate's balance chain lost 40 ps, which left the
# column registers early and the worst paths of the stage ending there (cts-r11b, closure-12).
set hb_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {$::env(CTS_SETUP_ITERATIONS) > 0} {
    set clock_cells {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                $inst setDoNotTouch 1
                lappend clock_cells $inst
                break
            }
        }
    }
    puts "Clock cells held through setup repair: [llength $clock_cells]"
    set_dont_use $hb_cells
    set ::sta_crpr_enabled 0
    repair_timing_helper -setup -max_iterations $::env(CTS_SETUP_ITERATIONS)
    set ::sta_crpr_enabled 1
    unset_dont_use $hb_cells
    foreach inst $clock_cells {
        $inst setDoNotTouch 0
    }
}
# A repair that reaches the buffer cap stops with RSZ-0060, which is an error, and the flow goes
# on from where it stopped.
source $::env(PROJECT_ROOT)/flow/port_hold.tcl
if {$::env(CTS_HOLD_REPAIR)} {
    pad_port_hold cts -placement
    if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
                    -max_passes $::env(HOLD_MAX_PASSES)} message]} {
        puts "Hold repair stopped: $message"
    }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay min -to [get_pins -of_objects [get_cells -hierarchical *u_regfile*] \
    -filter "direction == input"] -format full_clock_expanded -digits 1 > \
    $::env(REPORTS_DIR)/4_macro_hold.rpt
report_tns
report_wns
report_worst_slack -min
