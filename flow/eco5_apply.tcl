# ----------------------------------------------------------------------
# eco5_apply.tcl            last ECO round: the threshold swaps applied
# ----------------------------------------------------------------------

# Applies the swaps that flow/eco5.tcl chose (6_5_swaps.txt) to the fourth round's database by
# master swaps in the database, which keep every wire, and writes the result. It fails if a swap
# changes a cell's footprint or if any signal net with two or more pins is left without a wire.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco4.odb 6_1_fill.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_eco4.spef
}

proc unwired_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

proc footprint {name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $name "" name
    return $name
}

set unwired_before [unwired_nets $block]
set file [open $::env(RESULTS_DIR)/6_5_swaps.txt]
set lines [split [string trim [read $file]] "\n"]
close $file
set applied 0
foreach line $lines {
    if {$line eq ""} {
        continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "ECO5 apply: no cell $name or no master $master_name"
    }
    if {[footprint [[$inst getMaster] getName]] ne [footprint $master_name]} {
        error "ECO5 apply: $name is [[$inst getMaster] getName], not a threshold flavour of $master_name"
    }
    if {![$inst swapMaster $master]} {
        error "ECO5 apply: swap of $name to $master_name refused"
    }
    incr applied
}
set unwired_after [unwired_nets $block]
puts "ECO5 apply: $applied swaps applied; signal nets without a wire: $unwired_before before, $unwired_after after"
if {$unwired_after != 0} {
    error "ECO5 apply: $unwired_after signal nets without a wire"
}

puts "ECO5 applied"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
