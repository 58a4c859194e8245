include = "signoff/polecat_tile.limits.toml"
design = "designs/polecat_tile.json"

[files]
synth = "build/polecat_tile/synth/polecat_tile.v"
def = "build/polecat_tile/final.def"
gds = "build/polecat_tile/final.gds"

# The tile is built anew from the RTL for power, so its netlist, layout and
# clock tree change. Its ports, pin shapes, pin order and outline stay release
# 1.3's. Its logic is not kept: a new synthesis of the same RTL differs from
# release 1.3's netlist in 6,907 registers by this check's structural rule
# (scratch build s7), and its function is shown by equiv and rtl instead.
[frozen]
start = "build/polecat_tile/release_1_3.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 rebuilds the tile from the RTL with new clock gates to cut its power at the workload; the chip keeps the tile's ports, pins and outline, and the logic is proved equal to the RTL by equiv and rtl rather than kept in form"

[[mode]]
name = "func"
sdc = ["constraints/polecat_tile.func.sdc", "constraints/polecat_tile.drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/polecat_tile.shift.sdc", "constraints/polecat_tile.drivers.sdc"]

# clock pin driver
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

# tile ports, registered on both sides: 640 ps of the cycle belong to the top's channel
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# shift: the tester's 4 ns plus the top's wire
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# the tile's power is that of the top bench's full-occupancy run, over the
# traffic alone: the register set-up ahead of it would dilute the average
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile holds no reset synchroniser, the only load of the test mode input, and keeps the port for the block's scan interface"

[[allow]]
what = "unread_input"
names = ["seg_data[43]", "seg_data[44]", "seg_data[45]", "seg_data[46]", "seg_data[47]", "seg_data[48]", "seg_data[49]", "seg_data[50]", "seg_data[51]", "seg_data[52]", "seg_data[53]", "seg_data[54]", "seg_data[55]", "seg_data[56]", "seg_data[57]", "seg_data[58]", "seg_data[59]", "seg_data[60]", "seg_data[61]", "seg_data[62]", "seg_data[63]"]
reason = "reserved bits of the segment word, zero by the interface"

[[allow]]
what = "unread_input"
names = ["seg_data[32]", "seg_data[33]", "seg_data[34]", "seg_data[35]", "seg_data[36]"]
reason = "quality bits 4:0 of a segment, since a candidate carries only bits 7:5 of the middle segment's quality"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "write data above bit 19, since the widest tile register, TILE_CUT, has 20 bits"
