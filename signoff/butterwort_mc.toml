# ----------------------------------------------------------------------
# butterwort_mc.toml        sign-off configuration of the flat block
# ----------------------------------------------------------------------

include = "signoff/butterwort_mc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/butterwort_mc/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/butterwort_mc/base/6_final.odb"
gds   = "build/flow/results/asap7/butterwort_mc/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/butterwort_mc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/butterwort_mc_shift.sdc"]

# ----------------------------------------------------------------------
# Corners of the derived kit
# ----------------------------------------------------------------------

[[corner]]
name = "SS"
lib  = ["build/kit/asap7sc7p5t_*_SS_nldm_*"]

[[corner]]
name = "TT"
lib  = ["build/kit/asap7sc7p5t_*_TT_nldm_*"]

[[corner]]
name = "FF"
lib  = ["build/kit/asap7sc7p5t_*_FF_nldm_*"]

# ----------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lib   = { SS = "build/kit/fakeregfile_128x64_SS.lib", TT = "build/kit/fakeregfile_128x64_TT.lib", FF = "build/kit/fakeregfile_128x64_FF.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lib   = { SS = "build/kit/fakeregfile_64x64_SS.lib", TT = "build/kit/fakeregfile_64x64_TT.lib", FF = "build/kit/fakeregfile_64x64_FF.lib" }
model = ["models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"
