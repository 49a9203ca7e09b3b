# Shared by the top's configurations: design, files, modes, macros, scan and allowances
design = "design.json"
# The timing audit traces paths from each of the 3,600 ports on its own, twice, at 0.5 to 1.5 s
# a search on these layouts while the rest of the run shares the cores: over 95 minutes a mode in
# run T10, and about 2.5 hours projected for the func audit of run T20. A patience of 4 gives a
# session four hours.
patience = 4
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/cwe_top.v"
def = "build/top/results/asap7/cwe_top/base/6_final.def"
gds = "build/top/results/asap7/cwe_top/base/6_final.gds"

# one SDC; SIGNOFF_MODE picks the clocks and exceptions
[[mode]]
name = "func"
sdc = ["constraints/cwe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwe_top.sdc"]

# ports the specification gives no budget: resets and scan
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", typical = "build/views/fakeram7_128x64_power.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }

[[inserted]]
hold = { scan_en = 0, "SDFH*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; at the top their enables hang on the internal scan enable, a register, so their SE pins are held as well as the port"

[[allow]]
what = "constant_output"
names = ["res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "reserved bits of the result, zero by the interface's Result table"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the register port decodes aligned 32-bit words, so the byte offset within a word is not used"
