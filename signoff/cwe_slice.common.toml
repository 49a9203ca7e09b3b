# Shared by the slice's configurations: design, files, modes, macros and scan
design = "designs/cwe_slice.json"

[files]
synth = "build/synth/cwe_slice.v"
def = "build/slice/results/asap7/cwe_slice/base/6_final.def"
gds = "build/slice/results/asap7/cwe_slice/base/6_final.gds"

# one SDC; SIGNOFF_MODE picks the clock and exceptions
[[mode]]
name = "func"
sdc = ["constraints/cwe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwe_slice.sdc"]

# the time used outside the slice, by interface, as the plan splits each cycle
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pred_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", typical = "build/views/fakeram7_128x64_power.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
