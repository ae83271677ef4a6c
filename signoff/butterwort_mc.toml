# ----------------------------------------------------------------------
# butterwort_mc.toml        sign-off configuration of the flat block
# ----------------------------------------------------------------------

include = "signoff/butterwort_mc.limits.toml"
design  = "design.json"

# Each tool gets three times its usual time at this size (about 110,000 cells after routing).
patience = 3

# The flow variant to judge: signoff run ... -D variant=r6
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/butterwort_mc/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/butterwort_mc/$variant/6_final.odb"
gds   = "build/flow/results/asap7/butterwort_mc/$variant/6_final.gds"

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
# Port budgets beyond the specification's
# ----------------------------------------------------------------------

# scan_en holds at 0 in functional operation, and the constraints give it 100 ps there.
[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.1]

# Scan ports are timed against the clock of their chain, half a core cycle in functional mode.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift mode both clocks run at 10 ns, and every budget is kept as in functional mode.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "noc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "dfi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port is driven by a BUFx4 and loads 4 fF, as the constraints set.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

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
# Ports that the register map and the address map leave unused
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]",
          "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]",
          "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]",
          "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "the widest register field is 16 bits (T_REFI), so bits 31 to 16 of every register read as 0 on the 32-bit APB bus"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field reaches above bit 15, so writes ignore bits 31 to 16 of the 32-bit APB bus"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address whose bits 1 and 0 are ignored (Butterwort-MC Interface, section 2.4), so every register answers at its word address"

[[allow]]
what   = "unread_input"
names  = ["noc_req_addr[0]", "noc_req_addr[1]", "noc_req_addr[2]", "noc_req_addr[3]",
          "noc_req_addr[4]", "noc_req_addr[5]",
          "noc_req_addr[29]", "noc_req_addr[30]", "noc_req_addr[31]", "noc_req_addr[32]",
          "noc_req_addr[33]"]
reason = "the slice decodes bits 28 to 6, because bits 5 to 0 address bytes within a 64-byte line and bits 33 to 29 select the pseudo-channel in the NoC"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the port of the fixed interface is held by case analysis in each mode, and no logic of the slice needs it because the clock gates take their test enable from scan_en"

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

# Feed points over each 16 um bump pad on the M9 straps beneath it, eight points 2 um apart
# on each of the rail's two straps. Generated by scripts/bump_sources.tcl (make bump-sources)
# from the grid of flow/pdn.tcl; another outline or bump pitch needs them generated again.
sources.VDD = [["M9", 116.160, 5.160], ["M9", 116.160, 7.160], ["M9", 116.160, 9.160], ["M9", 116.160, 11.160], ["M9", 116.160, 13.160], ["M9", 116.160, 15.160], ["M9", 116.160, 17.160], ["M9", 116.160, 19.160], ["M9", 116.160, 45.160], ["M9", 116.160, 47.160], ["M9", 116.160, 49.160], ["M9", 116.160, 51.160], ["M9", 116.160, 53.160], ["M9", 116.160, 55.160], ["M9", 116.160, 57.160], ["M9", 116.160, 59.160], ["M9", 116.160, 85.160], ["M9", 116.160, 87.160], ["M9", 116.160, 89.160], ["M9", 116.160, 91.160], ["M9", 116.160, 93.160], ["M9", 116.160, 95.160], ["M9", 116.160, 97.160], ["M9", 116.160, 99.160], ["M9", 116.160, 125.160], ["M9", 116.160, 127.160], ["M9", 116.160, 129.160], ["M9", 116.160, 131.160], ["M9", 116.160, 133.160], ["M9", 116.160, 135.160], ["M9", 116.160, 137.160], ["M9", 116.160, 139.160], ["M9", 116.160, 165.160], ["M9", 116.160, 167.160], ["M9", 116.160, 169.160], ["M9", 116.160, 171.160], ["M9", 116.160, 173.160], ["M9", 116.160, 175.160], ["M9", 116.160, 177.160], ["M9", 116.160, 179.160], ["M9", 76.160, 5.160], ["M9", 76.160, 7.160], ["M9", 76.160, 9.160], ["M9", 76.160, 11.160], ["M9", 76.160, 13.160], ["M9", 76.160, 15.160], ["M9", 76.160, 17.160], ["M9", 76.160, 19.160], ["M9", 76.160, 45.160], ["M9", 76.160, 47.160], ["M9", 76.160, 49.160], ["M9", 76.160, 51.160], ["M9", 76.160, 53.160], ["M9", 76.160, 55.160], ["M9", 76.160, 57.160], ["M9", 76.160, 59.160], ["M9", 76.160, 85.160], ["M9", 76.160, 87.160], ["M9", 76.160, 89.160], ["M9", 76.160, 91.160], ["M9", 76.160, 93.160], ["M9", 76.160, 95.160], ["M9", 76.160, 97.160], ["M9", 76.160, 99.160], ["M9", 76.160, 125.160], ["M9", 76.160, 127.160], ["M9", 76.160, 129.160], ["M9", 76.160, 131.160], ["M9", 76.160, 133.160], ["M9", 76.160, 135.160], ["M9", 76.160, 137.160], ["M9", 76.160, 139.160], ["M9", 76.160, 165.160], ["M9", 76.160, 167.160], ["M9", 76.160, 169.160], ["M9", 76.160, 171.160], ["M9", 76.160, 173.160], ["M9", 76.160, 175.160], ["M9", 76.160, 177.160], ["M9", 76.160, 179.160], ["M9", 36.160, 5.160], ["M9", 36.160, 7.160], ["M9", 36.160, 9.160], ["M9", 36.160, 11.160], ["M9", 36.160, 13.160], ["M9", 36.160, 15.160], ["M9", 36.160, 17.160], ["M9", 36.160, 19.160], ["M9", 36.160, 45.160], ["M9", 36.160, 47.160], ["M9", 36.160, 49.160], ["M9", 36.160, 51.160], ["M9", 36.160, 53.160], ["M9", 36.160, 55.160], ["M9", 36.160, 57.160], ["M9", 36.160, 59.160], ["M9", 36.160, 85.160], ["M9", 36.160, 87.160], ["M9", 36.160, 89.160], ["M9", 36.160, 91.160], ["M9", 36.160, 93.160], ["M9", 36.160, 95.160], ["M9", 36.160, 97.160], ["M9", 36.160, 99.160], ["M9", 36.160, 125.160], ["M9", 36.160, 127.160], ["M9", 36.160, 129.160], ["M9", 36.160, 131.160], ["M9", 36.160, 133.160], ["M9", 36.160, 135.160], ["M9", 36.160, 137.160], ["M9", 36.160, 139.160], ["M9", 36.160, 165.160], ["M9", 36.160, 167.160], ["M9", 36.160, 169.160], ["M9", 36.160, 171.160], ["M9", 36.160, 173.160], ["M9", 36.160, 175.160], ["M9", 36.160, 177.160], ["M9", 36.160, 179.160], ["M9", 112.160, 5.160], ["M9", 112.160, 7.160], ["M9", 112.160, 9.160], ["M9", 112.160, 11.160], ["M9", 112.160, 13.160], ["M9", 112.160, 15.160], ["M9", 112.160, 17.160], ["M9", 112.160, 19.160], ["M9", 112.160, 45.160], ["M9", 112.160, 47.160], ["M9", 112.160, 49.160], ["M9", 112.160, 51.160], ["M9", 112.160, 53.160], ["M9", 112.160, 55.160], ["M9", 112.160, 57.160], ["M9", 112.160, 59.160], ["M9", 112.160, 85.160], ["M9", 112.160, 87.160], ["M9", 112.160, 89.160], ["M9", 112.160, 91.160], ["M9", 112.160, 93.160], ["M9", 112.160, 95.160], ["M9", 112.160, 97.160], ["M9", 112.160, 99.160], ["M9", 112.160, 125.160], ["M9", 112.160, 127.160], ["M9", 112.160, 129.160], ["M9", 112.160, 131.160], ["M9", 112.160, 133.160], ["M9", 112.160, 135.160], ["M9", 112.160, 137.160], ["M9", 112.160, 139.160], ["M9", 112.160, 165.160], ["M9", 112.160, 167.160], ["M9", 112.160, 169.160], ["M9", 112.160, 171.160], ["M9", 112.160, 173.160], ["M9", 112.160, 175.160], ["M9", 112.160, 177.160], ["M9", 112.160, 179.160], ["M9", 72.160, 5.160], ["M9", 72.160, 7.160], ["M9", 72.160, 9.160], ["M9", 72.160, 11.160], ["M9", 72.160, 13.160], ["M9", 72.160, 15.160], ["M9", 72.160, 17.160], ["M9", 72.160, 19.160], ["M9", 72.160, 45.160], ["M9", 72.160, 47.160], ["M9", 72.160, 49.160], ["M9", 72.160, 51.160], ["M9", 72.160, 53.160], ["M9", 72.160, 55.160], ["M9", 72.160, 57.160], ["M9", 72.160, 59.160], ["M9", 72.160, 85.160], ["M9", 72.160, 87.160], ["M9", 72.160, 89.160], ["M9", 72.160, 91.160], ["M9", 72.160, 93.160], ["M9", 72.160, 95.160], ["M9", 72.160, 97.160], ["M9", 72.160, 99.160], ["M9", 72.160, 125.160], ["M9", 72.160, 127.160], ["M9", 72.160, 129.160], ["M9", 72.160, 131.160], ["M9", 72.160, 133.160], ["M9", 72.160, 135.160], ["M9", 72.160, 137.160], ["M9", 72.160, 139.160], ["M9", 72.160, 165.160], ["M9", 72.160, 167.160], ["M9", 72.160, 169.160], ["M9", 72.160, 171.160], ["M9", 72.160, 173.160], ["M9", 72.160, 175.160], ["M9", 72.160, 177.160], ["M9", 72.160, 179.160], ["M9", 32.160, 5.160], ["M9", 32.160, 7.160], ["M9", 32.160, 9.160], ["M9", 32.160, 11.160], ["M9", 32.160, 13.160], ["M9", 32.160, 15.160], ["M9", 32.160, 17.160], ["M9", 32.160, 19.160], ["M9", 32.160, 45.160], ["M9", 32.160, 47.160], ["M9", 32.160, 49.160], ["M9", 32.160, 51.160], ["M9", 32.160, 53.160], ["M9", 32.160, 55.160], ["M9", 32.160, 57.160], ["M9", 32.160, 59.160], ["M9", 32.160, 85.160], ["M9", 32.160, 87.160], ["M9", 32.160, 89.160], ["M9", 32.160, 91.160], ["M9", 32.160, 93.160], ["M9", 32.160, 95.160], ["M9", 32.160, 97.160], ["M9", 32.160, 99.160], ["M9", 32.160, 125.160], ["M9", 32.160, 127.160], ["M9", 32.160, 129.160], ["M9", 32.160, 131.160], ["M9", 32.160, 133.160], ["M9", 32.160, 135.160], ["M9", 32.160, 137.160], ["M9", 32.160, 139.160], ["M9", 32.160, 165.160], ["M9", 32.160, 167.160], ["M9", 32.160, 169.160], ["M9", 32.160, 171.160], ["M9", 32.160, 173.160], ["M9", 32.160, 175.160], ["M9", 32.160, 177.160], ["M9", 32.160, 179.160]]
sources.VSS = [["M9", 96.160, 25.160], ["M9", 96.160, 27.160], ["M9", 96.160, 29.160], ["M9", 96.160, 31.160], ["M9", 96.160, 33.160], ["M9", 96.160, 35.160], ["M9", 96.160, 37.160], ["M9", 96.160, 39.160], ["M9", 96.160, 65.160], ["M9", 96.160, 67.160], ["M9", 96.160, 69.160], ["M9", 96.160, 71.160], ["M9", 96.160, 73.160], ["M9", 96.160, 75.160], ["M9", 96.160, 77.160], ["M9", 96.160, 79.160], ["M9", 96.160, 105.160], ["M9", 96.160, 107.160], ["M9", 96.160, 109.160], ["M9", 96.160, 111.160], ["M9", 96.160, 113.160], ["M9", 96.160, 115.160], ["M9", 96.160, 117.160], ["M9", 96.160, 119.160], ["M9", 96.160, 145.160], ["M9", 96.160, 147.160], ["M9", 96.160, 149.160], ["M9", 96.160, 151.160], ["M9", 96.160, 153.160], ["M9", 96.160, 155.160], ["M9", 96.160, 157.160], ["M9", 96.160, 159.160], ["M9", 96.160, 185.160], ["M9", 96.160, 187.160], ["M9", 96.160, 189.160], ["M9", 96.160, 191.160], ["M9", 96.160, 193.160], ["M9", 56.160, 25.160], ["M9", 56.160, 27.160], ["M9", 56.160, 29.160], ["M9", 56.160, 31.160], ["M9", 56.160, 33.160], ["M9", 56.160, 35.160], ["M9", 56.160, 37.160], ["M9", 56.160, 39.160], ["M9", 56.160, 65.160], ["M9", 56.160, 67.160], ["M9", 56.160, 69.160], ["M9", 56.160, 71.160], ["M9", 56.160, 73.160], ["M9", 56.160, 75.160], ["M9", 56.160, 77.160], ["M9", 56.160, 79.160], ["M9", 56.160, 105.160], ["M9", 56.160, 107.160], ["M9", 56.160, 109.160], ["M9", 56.160, 111.160], ["M9", 56.160, 113.160], ["M9", 56.160, 115.160], ["M9", 56.160, 117.160], ["M9", 56.160, 119.160], ["M9", 56.160, 145.160], ["M9", 56.160, 147.160], ["M9", 56.160, 149.160], ["M9", 56.160, 151.160], ["M9", 56.160, 153.160], ["M9", 56.160, 155.160], ["M9", 56.160, 157.160], ["M9", 56.160, 159.160], ["M9", 56.160, 185.160], ["M9", 56.160, 187.160], ["M9", 56.160, 189.160], ["M9", 56.160, 191.160], ["M9", 56.160, 193.160], ["M9", 16.160, 25.160], ["M9", 16.160, 27.160], ["M9", 16.160, 29.160], ["M9", 16.160, 31.160], ["M9", 16.160, 33.160], ["M9", 16.160, 35.160], ["M9", 16.160, 37.160], ["M9", 16.160, 39.160], ["M9", 16.160, 65.160], ["M9", 16.160, 67.160], ["M9", 16.160, 69.160], ["M9", 16.160, 71.160], ["M9", 16.160, 73.160], ["M9", 16.160, 75.160], ["M9", 16.160, 77.160], ["M9", 16.160, 79.160], ["M9", 16.160, 105.160], ["M9", 16.160, 107.160], ["M9", 16.160, 109.160], ["M9", 16.160, 111.160], ["M9", 16.160, 113.160], ["M9", 16.160, 115.160], ["M9", 16.160, 117.160], ["M9", 16.160, 119.160], ["M9", 16.160, 145.160], ["M9", 16.160, 147.160], ["M9", 16.160, 149.160], ["M9", 16.160, 151.160], ["M9", 16.160, 153.160], ["M9", 16.160, 155.160], ["M9", 16.160, 157.160], ["M9", 16.160, 159.160], ["M9", 16.160, 185.160], ["M9", 16.160, 187.160], ["M9", 16.160, 189.160], ["M9", 16.160, 191.160], ["M9", 16.160, 193.160], ["M9", 92.160, 25.160], ["M9", 92.160, 27.160], ["M9", 92.160, 29.160], ["M9", 92.160, 31.160], ["M9", 92.160, 33.160], ["M9", 92.160, 35.160], ["M9", 92.160, 37.160], ["M9", 92.160, 39.160], ["M9", 92.160, 65.160], ["M9", 92.160, 67.160], ["M9", 92.160, 69.160], ["M9", 92.160, 71.160], ["M9", 92.160, 73.160], ["M9", 92.160, 75.160], ["M9", 92.160, 77.160], ["M9", 92.160, 79.160], ["M9", 92.160, 105.160], ["M9", 92.160, 107.160], ["M9", 92.160, 109.160], ["M9", 92.160, 111.160], ["M9", 92.160, 113.160], ["M9", 92.160, 115.160], ["M9", 92.160, 117.160], ["M9", 92.160, 119.160], ["M9", 92.160, 145.160], ["M9", 92.160, 147.160], ["M9", 92.160, 149.160], ["M9", 92.160, 151.160], ["M9", 92.160, 153.160], ["M9", 92.160, 155.160], ["M9", 92.160, 157.160], ["M9", 92.160, 159.160], ["M9", 92.160, 185.160], ["M9", 92.160, 187.160], ["M9", 92.160, 189.160], ["M9", 92.160, 191.160], ["M9", 92.160, 193.160], ["M9", 52.160, 25.160], ["M9", 52.160, 27.160], ["M9", 52.160, 29.160], ["M9", 52.160, 31.160], ["M9", 52.160, 33.160], ["M9", 52.160, 35.160], ["M9", 52.160, 37.160], ["M9", 52.160, 39.160], ["M9", 52.160, 65.160], ["M9", 52.160, 67.160], ["M9", 52.160, 69.160], ["M9", 52.160, 71.160], ["M9", 52.160, 73.160], ["M9", 52.160, 75.160], ["M9", 52.160, 77.160], ["M9", 52.160, 79.160], ["M9", 52.160, 105.160], ["M9", 52.160, 107.160], ["M9", 52.160, 109.160], ["M9", 52.160, 111.160], ["M9", 52.160, 113.160], ["M9", 52.160, 115.160], ["M9", 52.160, 117.160], ["M9", 52.160, 119.160], ["M9", 52.160, 145.160], ["M9", 52.160, 147.160], ["M9", 52.160, 149.160], ["M9", 52.160, 151.160], ["M9", 52.160, 153.160], ["M9", 52.160, 155.160], ["M9", 52.160, 157.160], ["M9", 52.160, 159.160], ["M9", 52.160, 185.160], ["M9", 52.160, 187.160], ["M9", 52.160, 189.160], ["M9", 52.160, 191.160], ["M9", 52.160, 193.160], ["M9", 12.160, 25.160], ["M9", 12.160, 27.160], ["M9", 12.160, 29.160], ["M9", 12.160, 31.160], ["M9", 12.160, 33.160], ["M9", 12.160, 35.160], ["M9", 12.160, 37.160], ["M9", 12.160, 39.160], ["M9", 12.160, 65.160], ["M9", 12.160, 67.160], ["M9", 12.160, 69.160], ["M9", 12.160, 71.160], ["M9", 12.160, 73.160], ["M9", 12.160, 75.160], ["M9", 12.160, 77.160], ["M9", 12.160, 79.160], ["M9", 12.160, 105.160], ["M9", 12.160, 107.160], ["M9", 12.160, 109.160], ["M9", 12.160, 111.160], ["M9", 12.160, 113.160], ["M9", 12.160, 115.160], ["M9", 12.160, 117.160], ["M9", 12.160, 119.160], ["M9", 12.160, 145.160], ["M9", 12.160, 147.160], ["M9", 12.160, 149.160], ["M9", 12.160, 151.160], ["M9", 12.160, 153.160], ["M9", 12.160, 155.160], ["M9", 12.160, 157.160], ["M9", 12.160, 159.160], ["M9", 12.160, 185.160], ["M9", 12.160, 187.160], ["M9", 12.160, 189.160], ["M9", 12.160, 191.160], ["M9", 12.160, 193.160]]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
reason = "the core reset clears two flops at once and is released through them on clk; two further flops on clk synchronize its assertion for the control flops"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
reason = "the APB reset clears two flops at once and is released through them on pclk; two further flops on pclk synchronize its assertion for the control flops"

[[crossing]]
scheme = "synchroniser"
from   = ["dfi_init_complete"]
to     = ["u_apb_registers.u_init_sync.first_stage"]
reason = "the PHY's initialization status is a level, sampled by two flops on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.request", "u_apb_registers.control_enable", "u_apb_registers.acknowledge",
          "u_apb_registers.reload_request", "u_apb_registers.framing_seen", "u_apb_registers.stray_seen",
          "u_apb_registers.params_loaded", "u_apb_registers.u_init_sync.data_out"]
reason = "four-phase update handshake, enable and status levels, each a single bit that changes only after the other side has seen its last change"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.apb_params"]
to     = ["u_apb_registers.captured"]
reason = "the parameter set is held stable from the request until the acknowledge; the core captures it only once the synchronized request is seen"
