include = ["signoff/polecat_mtp.limits.toml", "signoff/polecat_mtp.sources.toml"]
design = "designs/polecat_mtp.json"
patience = 4

[files]
synth = "build/polecat_mtp/synth/polecat_mtp.v"
def = "build/polecat_mtp/final.def"
gds = "build/polecat_mtp/final.gds"

# The top is placed and routed anew on the new tiles, from a new synthesis of
# the same RTL, with its scan chains stitched anew by place and clock leaf.
# Its ports, pin shapes, pin order and outline stay release 1.3's. Its logic
# is not kept: the new chains change the scan input of every chained
# register, and this check's structural rule counted 4,441 changes against
# release 1.3 (scratch build s7); the function is shown by equiv and rtl.
[frozen]
start = "build/polecat_mtp/release_1_3.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 lays out the top anew on the rebuilt tiles with new scan chains; the chip keeps the block's ports, pins and outline, and the logic is proved equal to the RTL by equiv and rtl rather than kept in form"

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
lib = { slow = "build/polecat_tile/views/polecat_tile_ss.lib", typical = "build/polecat_tile/views/polecat_tile_tt.lib", fast = "build/polecat_tile/views/polecat_tile_ff.lib" }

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

# The tile's Liberty carries no power, so with no macro_mw given each tile
# draws the workload power of the tile's own sign-off run of this layout,
# over the same traffic window. The feed points under the bumps come from
# the included sources file.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# reserved bits of the segment words
[[allow]]
what = "unread_input"
names = [
  "seg_data[43]", "seg_data[44]", "seg_data[45]", "seg_data[46]", "seg_data[47]", "seg_data[48]", "seg_data[49]", "seg_data[50]",
  "seg_data[51]", "seg_data[52]", "seg_data[53]", "seg_data[54]", "seg_data[55]", "seg_data[56]", "seg_data[57]", "seg_data[58]",
  "seg_data[59]", "seg_data[60]", "seg_data[61]", "seg_data[62]", "seg_data[63]", "seg_data[107]", "seg_data[108]", "seg_data[109]",
  "seg_data[110]", "seg_data[111]", "seg_data[112]", "seg_data[113]", "seg_data[114]", "seg_data[115]", "seg_data[116]", "seg_data[117]",
  "seg_data[118]", "seg_data[119]", "seg_data[120]", "seg_data[121]", "seg_data[122]", "seg_data[123]", "seg_data[124]", "seg_data[125]",
  "seg_data[126]", "seg_data[127]", "seg_data[171]", "seg_data[172]", "seg_data[173]", "seg_data[174]", "seg_data[175]", "seg_data[176]",
  "seg_data[177]", "seg_data[178]", "seg_data[179]", "seg_data[180]", "seg_data[181]", "seg_data[182]", "seg_data[183]", "seg_data[184]",
  "seg_data[185]", "seg_data[186]", "seg_data[187]", "seg_data[188]", "seg_data[189]", "seg_data[190]", "seg_data[191]", "seg_data[235]",
  "seg_data[236]", "seg_data[237]", "seg_data[238]", "seg_data[239]", "seg_data[240]", "seg_data[241]", "seg_data[242]", "seg_data[243]",
  "seg_data[244]", "seg_data[245]", "seg_data[246]", "seg_data[247]", "seg_data[248]", "seg_data[249]", "seg_data[250]", "seg_data[251]",
  "seg_data[252]", "seg_data[253]", "seg_data[254]", "seg_data[255]", "seg_data[299]", "seg_data[300]", "seg_data[301]", "seg_data[302]",
  "seg_data[303]", "seg_data[304]", "seg_data[305]", "seg_data[306]", "seg_data[307]", "seg_data[308]", "seg_data[309]", "seg_data[310]",
  "seg_data[311]", "seg_data[312]", "seg_data[313]", "seg_data[314]", "seg_data[315]", "seg_data[316]", "seg_data[317]", "seg_data[318]",
  "seg_data[319]", "seg_data[363]", "seg_data[364]", "seg_data[365]", "seg_data[366]", "seg_data[367]", "seg_data[368]", "seg_data[369]",
  "seg_data[370]", "seg_data[371]", "seg_data[372]", "seg_data[373]", "seg_data[374]", "seg_data[375]", "seg_data[376]", "seg_data[377]",
  "seg_data[378]", "seg_data[379]", "seg_data[380]", "seg_data[381]", "seg_data[382]", "seg_data[383]", "seg_data[427]", "seg_data[428]",
  "seg_data[429]", "seg_data[430]", "seg_data[431]", "seg_data[432]", "seg_data[433]", "seg_data[434]", "seg_data[435]", "seg_data[436]",
  "seg_data[437]", "seg_data[438]", "seg_data[439]", "seg_data[440]", "seg_data[441]", "seg_data[442]", "seg_data[443]", "seg_data[444]",
  "seg_data[445]", "seg_data[446]", "seg_data[447]", "seg_data[491]", "seg_data[492]", "seg_data[493]", "seg_data[494]", "seg_data[495]",
  "seg_data[496]", "seg_data[497]", "seg_data[498]", "seg_data[499]", "seg_data[500]", "seg_data[501]", "seg_data[502]", "seg_data[503]",
  "seg_data[504]", "seg_data[505]", "seg_data[506]", "seg_data[507]", "seg_data[508]", "seg_data[509]", "seg_data[510]", "seg_data[511]"
]
reason = "bits 63 to 43 of each sector's segment word are reserved and zero, so the ingress takes bits 42 to 0 alone"

# crossings between reg_clk and clk in the register port, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack", "u_reg_port.core_busy", "u_reg_port.request_level"]
reason = "handshake levels, each held until the other side has answered, through a two-flop synchroniser of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held from the core's acknowledge until the request falls, and taken on reg_clk only once the synchronised acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
to = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "request fields held from one take to the next, and taken on clk only when the synchronised request level rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset pin, asserted at once and released through the clk reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset.stage1", "u_port_reset.stage2"]
modes = ["func"]
reason = "register port reset pin, asserted at once and released through the reg_clk reset synchroniser"
