# ----------------------------------------------------------------------
# synth.tcl                 stock synthesis with inferred clock gates
# ----------------------------------------------------------------------

# Registers that share an enable get one clock gate just before flop mapping. Yosys ties the
# gate's SE pin low, and the scan insertion moves it to scan_en. The stock script imports the
# Yosys commands into Tcl, so dfflibmap is replaced right after that import.
proc gate_before_flop_mapping {command code result operation} {
    if {[lindex $command 1] ne "-import"} {
        return
    }
    proc ::dfflibmap {args} {
        yosys clockgate -pos {*}$::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
            -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
        yosys dfflibmap {*}$args
    }
}
trace add execution yosys leave gate_before_flop_mapping

source $::env(SCRIPTS_DIR)/synth.tcl
