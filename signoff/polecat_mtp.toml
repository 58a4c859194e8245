include = "signoff/polecat_mtp.limits.toml"
design = "designs/polecat_mtp.json"
patience = 4

[files]
synth = "build/polecat_mtp/synth/polecat_mtp.v"
def = "build/polecat_mtp/final.def"
gds = "build/polecat_mtp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/polecat_mtp.func.sdc", "constraints/polecat_mtp.drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/polecat_mtp.shift.sdc", "constraints/polecat_mtp.drivers.sdc"]

[[macro]]
name = "polecat_tile"
lef = "build/polecat_tile/views/polecat_tile.lef"
gds = "build/polecat_tile/final.gds"
lib = { slow = "build/polecat_tile/views/polecat_tile_SS.lib", typical = "build/polecat_tile/views/polecat_tile_TT.lib", fast = "build/polecat_tile/views/polecat_tile_FF.lib" }

# clock pin drivers
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

# scan ports, which the locked limits leave open, take the segment and candidate budgets
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
