include = "signoff/manghen_zns.limits.toml"
design = "design.json"

[files]
synth = "build/manghen_zns/synth/synth.v"
def = "build/manghen_zns/final.def"
gds = "build/manghen_zns/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/manghen_zns.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/manghen_zns_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }
# Feed points of the bumps over the M9 straps, written by scripts/ir_drop.tcl (make ir-drop):
# 16 um pads on a 40 um grid, VDD and VSS alternating, one point every 2 um under each pad.
sources.VDD = [
  ["M9", 22.360, 19.885],
  ["M9", 22.360, 21.885],
  ["M9", 22.360, 23.885],
  ["M9", 22.360, 25.885],
  ["M9", 22.360, 27.885],
  ["M9", 22.360, 29.885],
  ["M9", 22.360, 31.885],
  ["M9", 22.360, 33.885],
  ["M9", 22.360, 35.885],
  ["M9", 22.360, 99.885],
  ["M9", 22.360, 101.885],
  ["M9", 22.360, 103.885],
  ["M9", 22.360, 105.885],
  ["M9", 22.360, 107.885],
  ["M9", 22.360, 109.885],
  ["M9", 22.360, 111.885],
  ["M9", 22.360, 113.885],
  ["M9", 22.360, 115.885],
  ["M9", 65.560, 59.885],
  ["M9", 65.560, 61.885],
  ["M9", 65.560, 63.885],
  ["M9", 65.560, 65.885],
  ["M9", 65.560, 67.885],
  ["M9", 65.560, 69.885],
  ["M9", 65.560, 71.885],
  ["M9", 65.560, 73.885],
  ["M9", 65.560, 75.885],
  ["M9", 55.567, 59.885],
  ["M9", 55.567, 61.885],
  ["M9", 55.567, 63.885],
  ["M9", 55.567, 65.885],
  ["M9", 55.567, 67.885],
  ["M9", 55.567, 69.885],
  ["M9", 55.567, 71.885],
  ["M9", 55.567, 73.885],
  ["M9", 55.567, 75.885],
  ["M9", 65.560, 139.885],
  ["M9", 65.560, 141.885],
  ["M9", 65.560, 143.885],
  ["M9", 65.560, 145.885],
  ["M9", 65.560, 147.885],
  ["M9", 65.560, 149.885],
  ["M9", 65.560, 151.885],
  ["M9", 65.560, 153.885],
  ["M9", 65.560, 155.885],
  ["M9", 55.567, 139.885],
  ["M9", 55.567, 141.885],
  ["M9", 55.567, 143.885],
  ["M9", 55.567, 145.885],
  ["M9", 55.567, 147.885],
  ["M9", 55.567, 149.885],
  ["M9", 55.567, 151.885],
  ["M9", 55.567, 153.885],
  ["M9", 55.567, 155.885],
  ["M9", 108.368, 19.885],
  ["M9", 108.368, 21.885],
  ["M9", 108.368, 23.885],
  ["M9", 108.368, 25.885],
  ["M9", 108.368, 27.885],
  ["M9", 108.368, 29.885],
  ["M9", 108.368, 31.885],
  ["M9", 108.368, 33.885],
  ["M9", 108.368, 35.885],
  ["M9", 97.960, 19.885],
  ["M9", 97.960, 21.885],
  ["M9", 97.960, 23.885],
  ["M9", 97.960, 25.885],
  ["M9", 97.960, 27.885],
  ["M9", 97.960, 29.885],
  ["M9", 97.960, 31.885],
  ["M9", 97.960, 33.885],
  ["M9", 97.960, 35.885],
  ["M9", 108.368, 99.885],
  ["M9", 108.368, 101.885],
  ["M9", 108.368, 103.885],
  ["M9", 108.368, 105.885],
  ["M9", 108.368, 107.885],
  ["M9", 108.368, 109.885],
  ["M9", 108.368, 111.885],
  ["M9", 108.368, 113.885],
  ["M9", 108.368, 115.885],
  ["M9", 97.960, 99.885],
  ["M9", 97.960, 101.885],
  ["M9", 97.960, 103.885],
  ["M9", 97.960, 105.885],
  ["M9", 97.960, 107.885],
  ["M9", 97.960, 109.885],
  ["M9", 97.960, 111.885],
  ["M9", 97.960, 113.885],
  ["M9", 97.960, 115.885],
  ["M9", 149.968, 59.885],
  ["M9", 149.968, 61.885],
  ["M9", 149.968, 63.885],
  ["M9", 149.968, 65.885],
  ["M9", 149.968, 67.885],
  ["M9", 149.968, 69.885],
  ["M9", 149.968, 71.885],
  ["M9", 149.968, 73.885],
  ["M9", 149.968, 75.885],
  ["M9", 141.160, 59.885],
  ["M9", 141.160, 61.885],
  ["M9", 141.160, 63.885],
  ["M9", 141.160, 65.885],
  ["M9", 141.160, 67.885],
  ["M9", 141.160, 69.885],
  ["M9", 141.160, 71.885],
  ["M9", 141.160, 73.885],
  ["M9", 141.160, 75.885],
  ["M9", 149.968, 139.885],
  ["M9", 149.968, 141.885],
  ["M9", 149.968, 143.885],
  ["M9", 149.968, 145.885],
  ["M9", 149.968, 147.885],
  ["M9", 149.968, 149.885],
  ["M9", 149.968, 151.885],
  ["M9", 149.968, 153.885],
  ["M9", 149.968, 155.885],
  ["M9", 141.160, 139.885],
  ["M9", 141.160, 141.885],
  ["M9", 141.160, 143.885],
  ["M9", 141.160, 145.885],
  ["M9", 141.160, 147.885],
  ["M9", 141.160, 149.885],
  ["M9", 141.160, 151.885],
  ["M9", 141.160, 153.885],
  ["M9", 141.160, 155.885],
  ["M9", 184.360, 19.885],
  ["M9", 184.360, 21.885],
  ["M9", 184.360, 23.885],
  ["M9", 184.360, 25.885],
  ["M9", 184.360, 27.885],
  ["M9", 184.360, 29.885],
  ["M9", 184.360, 31.885],
  ["M9", 184.360, 33.885],
  ["M9", 184.360, 35.885],
  ["M9", 174.968, 19.885],
  ["M9", 174.968, 21.885],
  ["M9", 174.968, 23.885],
  ["M9", 174.968, 25.885],
  ["M9", 174.968, 27.885],
  ["M9", 174.968, 29.885],
  ["M9", 174.968, 31.885],
  ["M9", 174.968, 33.885],
  ["M9", 174.968, 35.885],
  ["M9", 184.360, 99.885],
  ["M9", 184.360, 101.885],
  ["M9", 184.360, 103.885],
  ["M9", 184.360, 105.885],
  ["M9", 184.360, 107.885],
  ["M9", 184.360, 109.885],
  ["M9", 184.360, 111.885],
  ["M9", 184.360, 113.885],
  ["M9", 184.360, 115.885],
  ["M9", 174.968, 99.885],
  ["M9", 174.968, 101.885],
  ["M9", 174.968, 103.885],
  ["M9", 174.968, 105.885],
  ["M9", 174.968, 107.885],
  ["M9", 174.968, 109.885],
  ["M9", 174.968, 111.885],
  ["M9", 174.968, 113.885],
  ["M9", 174.968, 115.885],
  ["M9", 227.560, 59.885],
  ["M9", 227.560, 61.885],
  ["M9", 227.560, 63.885],
  ["M9", 227.560, 65.885],
  ["M9", 227.560, 67.885],
  ["M9", 227.560, 69.885],
  ["M9", 227.560, 71.885],
  ["M9", 227.560, 73.885],
  ["M9", 227.560, 75.885],
  ["M9", 216.760, 59.885],
  ["M9", 216.760, 61.885],
  ["M9", 216.760, 63.885],
  ["M9", 216.760, 65.885],
  ["M9", 216.760, 67.885],
  ["M9", 216.760, 69.885],
  ["M9", 216.760, 71.885],
  ["M9", 216.760, 73.885],
  ["M9", 216.760, 75.885],
  ["M9", 227.560, 139.885],
  ["M9", 227.560, 141.885],
  ["M9", 227.560, 143.885],
  ["M9", 227.560, 145.885],
  ["M9", 227.560, 147.885],
  ["M9", 227.560, 149.885],
  ["M9", 227.560, 151.885],
  ["M9", 227.560, 153.885],
  ["M9", 227.560, 155.885],
  ["M9", 216.760, 139.885],
  ["M9", 216.760, 141.885],
  ["M9", 216.760, 143.885],
  ["M9", 216.760, 145.885],
  ["M9", 216.760, 147.885],
  ["M9", 216.760, 149.885],
  ["M9", 216.760, 151.885],
  ["M9", 216.760, 153.885],
  ["M9", 216.760, 155.885]
]
sources.VSS = [
  ["M9", 27.760, 59.885],
  ["M9", 27.760, 61.885],
  ["M9", 27.760, 63.885],
  ["M9", 27.760, 65.885],
  ["M9", 27.760, 67.885],
  ["M9", 27.760, 69.885],
  ["M9", 27.760, 71.885],
  ["M9", 27.760, 73.885],
  ["M9", 27.760, 75.885],
  ["M9", 16.960, 59.885],
  ["M9", 16.960, 61.885],
  ["M9", 16.960, 63.885],
  ["M9", 16.960, 65.885],
  ["M9", 16.960, 67.885],
  ["M9", 16.960, 69.885],
  ["M9", 16.960, 71.885],
  ["M9", 16.960, 73.885],
  ["M9", 16.960, 75.885],
  ["M9", 27.760, 139.885],
  ["M9", 27.760, 141.885],
  ["M9", 27.760, 143.885],
  ["M9", 27.760, 145.885],
  ["M9", 27.760, 147.885],
  ["M9", 27.760, 149.885],
  ["M9", 27.760, 151.885],
  ["M9", 27.760, 153.885],
  ["M9", 27.760, 155.885],
  ["M9", 16.960, 139.885],
  ["M9", 16.960, 141.885],
  ["M9", 16.960, 143.885],
  ["M9", 16.960, 145.885],
  ["M9", 16.960, 147.885],
  ["M9", 16.960, 149.885],
  ["M9", 16.960, 151.885],
  ["M9", 16.960, 153.885],
  ["M9", 16.960, 155.885],
  ["M9", 69.468, 19.885],
  ["M9", 69.468, 21.885],
  ["M9", 69.468, 23.885],
  ["M9", 69.468, 25.885],
  ["M9", 69.468, 27.885],
  ["M9", 69.468, 29.885],
  ["M9", 69.468, 31.885],
  ["M9", 69.468, 33.885],
  ["M9", 69.468, 35.885],
  ["M9", 60.160, 19.885],
  ["M9", 60.160, 21.885],
  ["M9", 60.160, 23.885],
  ["M9", 60.160, 25.885],
  ["M9", 60.160, 27.885],
  ["M9", 60.160, 29.885],
  ["M9", 60.160, 31.885],
  ["M9", 60.160, 33.885],
  ["M9", 60.160, 35.885],
  ["M9", 69.468, 99.885],
  ["M9", 69.468, 101.885],
  ["M9", 69.468, 103.885],
  ["M9", 69.468, 105.885],
  ["M9", 69.468, 107.885],
  ["M9", 69.468, 109.885],
  ["M9", 69.468, 111.885],
  ["M9", 69.468, 113.885],
  ["M9", 69.468, 115.885],
  ["M9", 60.160, 99.885],
  ["M9", 60.160, 101.885],
  ["M9", 60.160, 103.885],
  ["M9", 60.160, 105.885],
  ["M9", 60.160, 107.885],
  ["M9", 60.160, 109.885],
  ["M9", 60.160, 111.885],
  ["M9", 60.160, 113.885],
  ["M9", 60.160, 115.885],
  ["M9", 103.360, 59.885],
  ["M9", 103.360, 61.885],
  ["M9", 103.360, 63.885],
  ["M9", 103.360, 65.885],
  ["M9", 103.360, 67.885],
  ["M9", 103.360, 69.885],
  ["M9", 103.360, 71.885],
  ["M9", 103.360, 73.885],
  ["M9", 103.360, 75.885],
  ["M9", 94.468, 59.885],
  ["M9", 94.468, 61.885],
  ["M9", 94.468, 63.885],
  ["M9", 94.468, 65.885],
  ["M9", 94.468, 67.885],
  ["M9", 94.468, 69.885],
  ["M9", 94.468, 71.885],
  ["M9", 94.468, 73.885],
  ["M9", 94.468, 75.885],
  ["M9", 103.360, 139.885],
  ["M9", 103.360, 141.885],
  ["M9", 103.360, 143.885],
  ["M9", 103.360, 145.885],
  ["M9", 103.360, 147.885],
  ["M9", 103.360, 149.885],
  ["M9", 103.360, 151.885],
  ["M9", 103.360, 153.885],
  ["M9", 103.360, 155.885],
  ["M9", 94.468, 139.885],
  ["M9", 94.468, 141.885],
  ["M9", 94.468, 143.885],
  ["M9", 94.468, 145.885],
  ["M9", 94.468, 147.885],
  ["M9", 94.468, 149.885],
  ["M9", 94.468, 151.885],
  ["M9", 94.468, 153.885],
  ["M9", 94.468, 155.885],
  ["M9", 146.560, 19.885],
  ["M9", 146.560, 21.885],
  ["M9", 146.560, 23.885],
  ["M9", 146.560, 25.885],
  ["M9", 146.560, 27.885],
  ["M9", 146.560, 29.885],
  ["M9", 146.560, 31.885],
  ["M9", 146.560, 33.885],
  ["M9", 146.560, 35.885],
  ["M9", 136.067, 19.885],
  ["M9", 136.067, 21.885],
  ["M9", 136.067, 23.885],
  ["M9", 136.067, 25.885],
  ["M9", 136.067, 27.885],
  ["M9", 136.067, 29.885],
  ["M9", 136.067, 31.885],
  ["M9", 136.067, 33.885],
  ["M9", 136.067, 35.885],
  ["M9", 146.560, 99.885],
  ["M9", 146.560, 101.885],
  ["M9", 146.560, 103.885],
  ["M9", 146.560, 105.885],
  ["M9", 146.560, 107.885],
  ["M9", 146.560, 109.885],
  ["M9", 146.560, 111.885],
  ["M9", 146.560, 113.885],
  ["M9", 146.560, 115.885],
  ["M9", 136.067, 99.885],
  ["M9", 136.067, 101.885],
  ["M9", 136.067, 103.885],
  ["M9", 136.067, 105.885],
  ["M9", 136.067, 107.885],
  ["M9", 136.067, 109.885],
  ["M9", 136.067, 111.885],
  ["M9", 136.067, 113.885],
  ["M9", 136.067, 115.885],
  ["M9", 188.868, 59.885],
  ["M9", 188.868, 61.885],
  ["M9", 188.868, 63.885],
  ["M9", 188.868, 65.885],
  ["M9", 188.868, 67.885],
  ["M9", 188.868, 69.885],
  ["M9", 188.868, 71.885],
  ["M9", 188.868, 73.885],
  ["M9", 188.868, 75.885],
  ["M9", 178.960, 59.885],
  ["M9", 178.960, 61.885],
  ["M9", 178.960, 63.885],
  ["M9", 178.960, 65.885],
  ["M9", 178.960, 67.885],
  ["M9", 178.960, 69.885],
  ["M9", 178.960, 71.885],
  ["M9", 178.960, 73.885],
  ["M9", 178.960, 75.885],
  ["M9", 188.868, 139.885],
  ["M9", 188.868, 141.885],
  ["M9", 188.868, 143.885],
  ["M9", 188.868, 145.885],
  ["M9", 188.868, 147.885],
  ["M9", 188.868, 149.885],
  ["M9", 188.868, 151.885],
  ["M9", 188.868, 153.885],
  ["M9", 188.868, 155.885],
  ["M9", 178.960, 139.885],
  ["M9", 178.960, 141.885],
  ["M9", 178.960, 143.885],
  ["M9", 178.960, 145.885],
  ["M9", 178.960, 147.885],
  ["M9", 178.960, 149.885],
  ["M9", 178.960, 151.885],
  ["M9", 178.960, 153.885],
  ["M9", 178.960, 155.885],
  ["M9", 222.160, 19.885],
  ["M9", 222.160, 21.885],
  ["M9", 222.160, 23.885],
  ["M9", 222.160, 25.885],
  ["M9", 222.160, 27.885],
  ["M9", 222.160, 29.885],
  ["M9", 222.160, 31.885],
  ["M9", 222.160, 33.885],
  ["M9", 222.160, 35.885],
  ["M9", 222.160, 99.885],
  ["M9", 222.160, 101.885],
  ["M9", 222.160, 103.885],
  ["M9", 222.160, 105.885],
  ["M9", 222.160, 107.885],
  ["M9", 222.160, 109.885],
  ["M9", 222.160, 111.885],
  ["M9", 222.160, 113.885],
  ["M9", 222.160, 115.885]
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# RESERVED FIELDS
[[allow]]
what = "constant_output"
names = [
  "app_data[86]", "app_data[87]", "app_data[88]", "app_data[89]", "app_data[90]", "app_data[91]", "app_data[92]", "app_data[93]",
  "app_data[94]", "app_data[95]",
  "disp_data[60]", "disp_data[61]", "disp_data[62]", "disp_data[63]"
]
reason = "reserved fields of the append and dispatch words, driven to zero as the interface specifies"

[[allow]]
what = "unread_input"
names = [
  "cmd_data[65]", "cmd_data[66]", "cmd_data[67]", "cmd_data[68]", "cmd_data[69]", "cmd_data[70]", "cmd_data[71]", "cmd_data[72]",
  "cmd_data[73]", "cmd_data[74]", "cmd_data[75]", "cmd_data[76]", "cmd_data[77]", "cmd_data[78]", "cmd_data[79]", "cmd_data[80]",
  "cmd_data[81]", "cmd_data[82]", "cmd_data[83]", "cmd_data[84]", "cmd_data[85]", "cmd_data[86]", "cmd_data[87]", "cmd_data[88]",
  "cmd_data[89]", "cmd_data[90]", "cmd_data[91]", "cmd_data[92]", "cmd_data[93]", "cmd_data[94]", "cmd_data[95]", "cmd_data[96]",
  "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]",
  "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]",
  "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]",
  "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]",
  "cpl_data[14]", "cpl_data[15]", "cpl_data[16]", "cpl_data[17]", "cpl_data[18]", "cpl_data[19]", "cpl_data[20]", "cpl_data[21]",
  "cpl_data[22]", "cpl_data[23]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]",
  "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[48]", "cpl_data[49]", "cpl_data[50]", "cpl_data[51]", "cpl_data[52]",
  "cpl_data[53]", "cpl_data[54]", "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]",
  "cpl_data[61]", "cpl_data[62]", "cpl_data[63]"
]
reason = "reserved command bits, and the completion's zone and reserved bits, which the interface leaves unread"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req_level", "u_reg_bridge.done_level", "u_reg_bridge.hold_level"]
reason = "request, acknowledge and core reset levels of the register bridge, each through two flip-flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
reason = "core reset, asserted at once and released through the core clock synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.stage1"]
reason = "register port reset, released through the register clock synchronizer"

[[crossing]]
scheme = "reset"
from = ["por_n"]
to = ["u_por_sync.stage1", "u_reg_por_sync.stage1"]
reason = "power-on reset, released through one synchronizer in each clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write", "u_reg_bridge.held_addr", "u_reg_bridge.held_wdata"]
to = ["u_reg_bridge.acc_write", "u_reg_bridge.acc_addr", "u_reg_bridge.acc_wdata"]
reason = "access words held from the request until the level falls, taken by the core only after its synchronized request level is set"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.core_rdata"]
to = ["u_reg_bridge.reg_rdata"]
reason = "read data held in the core until the request falls, taken on the register side only after the synchronized acknowledge is set"
