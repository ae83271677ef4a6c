# ----------------------------------------------------------------------
# eco5.tcl                  last ECO round: threshold swaps on the routed block
# ----------------------------------------------------------------------

# The threshold flavours of a cell share their layout (their abstracts differ only in the
# threshold implant layer), so a swap keeps every pin and wire, and the routed parasitics stay
# exact. This round mends the last setup misses by swaps alone, timed on the fourth round's
# extraction with via resistance, and routes nothing: the rounds that route their changed nets
# again lost 21 to 44 ps between their repair's estimate of those nets and the routes
# (closure-11). Any change other than a swap fails the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco4.odb 6_1_fill.sdc

set block [ord::get_db_block]
# Slacks in ps: the worst slack commands give seconds, the path properties the library's time
# unit (ps in this kit).
proc slack_ps {min_max} {
    return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}
set unit_ps [expr {[sta::unit_scale time] / 1e-12}]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Registers keep their threshold: a faster clock-to-output would cut the hold room of the shift
# mode, which this round does not time.
set_dont_use [get_lib_cells {*/SDF* */DFF*}]

# The SPEF is read for each corner (see eco4.tcl).
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_eco4.spef
}

proc eco5_report {label} {
    puts "ECO5 $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    puts "ECO5 $label: [sta::max_slew_violation_count] slew and\
          [sta::max_capacitance_violation_count] capacitance violations"
}
eco5_report "before repair"

# ----------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------

proc footprint {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "" name
    return $name
}

# A cell swap notifies the global router, which must have started for it (without it, the
# swap crashed the repair in a trial on route-r11's database). Its incremental mode is started
# and never ended, so that no net is routed again.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set state_before [dict create]
set master_before [dict create]
foreach inst [$block getInsts] {
    dict set state_before [$inst getName] [list [footprint $inst] {*}[$inst getLocation] \
                                                 [$inst getOrient]]
    dict set master_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [llength [$block getNets]]
set hold_before [slack_ps min]

if {[slack_ps max] < $::env(ECO5_SETUP_MARGIN)} {
    log_cmd repair_timing -setup -sequence $::env(ECO5_SEQUENCE) \
        -setup_margin $::env(ECO5_SETUP_MARGIN) -repair_tns 100 \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
        -skip_size_down -skip_last_gasp -verbose
}

# Every instance keeps its footprint, place and orientation, and no net is added: the routing
# stands only so.
set moved 0
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state_before $name]} {
        puts "ECO5 new instance $name ([[$inst getMaster] getName])"
        incr moved
        continue
    }
    set state [list [footprint $inst] {*}[$inst getLocation] [$inst getOrient]]
    if {$state ne [dict get $state_before $name]} {
        puts "ECO5 changed instance $name: [dict get $state_before $name] -> $state"
        incr moved
    } elseif {[[$inst getMaster] getName] ne [dict get $master_before $name]} {
        dict set swapped $name [dict get $master_before $name]
    }
}
if {[llength [$block getInsts]] != [dict size $state_before] || $moved > 0 ||
    [llength [$block getNets]] != $nets_before} {
    puts "ECO5 FAIL: the repair made changes other than threshold swaps ($moved instances)"
    exit 1
}
puts "ECO5 swaps: [dict size $swapped] cells"
eco5_report "after the swaps"

# ----------------------------------------------------------------------
# Hold guard
# ----------------------------------------------------------------------

# A swap speeds every path through its cell. Where a hold path ends below its floor (0 ps, or
# the round's starting figure if that was lower), the swapped cells on it take back their
# threshold, and the check repeats.
set hold_floor [expr {min(0.0, $hold_before)}]
set undone 0
for {set pass 1} {$pass <= 20} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max [expr {($hold_floor - 0.01) / $unit_ps}]]
    if {[llength $ends] == 0} {
        break
    }
    set reverted 0
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
                continue
            }
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $swapped $name]} {
                set lib_cell [lindex [get_lib_cells */[dict get $swapped $name]] 0]
                replace_cell [get_cells $name] $lib_cell
                dict unset swapped $name
                incr reverted
            }
        }
    }
    puts "ECO5 hold guard pass $pass: [llength $ends] endpoints under\
          [format %.2f $hold_floor] ps, $reverted swaps taken back"
    incr undone $reverted
    if {$reverted == 0} {
        puts "ECO5 hold guard: the paths under the floor hold no swapped cell"
        break
    }
}
puts "ECO5 swaps kept: [dict size $swapped] cells ($undone taken back)"
eco5_report "after the hold guard"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# The swaps made in this session leave the wires of their cells' nets destroyed (eco-23: 163
# nets without a wire, which the sign-off run found open), so this session's database is not
# written. The swaps kept are written as a list, which flow/eco5_apply.tcl applies by master
# swaps on the fourth round's database in a fresh session.
set file [open $::env(RESULTS_DIR)/6_5_swaps.txt w]
dict for {name before} $swapped {
    puts $file [list $name [[[$block findInst $name] getMaster] getName]]
}
close $file
puts "ECO5: [dict size $swapped] swaps written to 6_5_swaps.txt"
