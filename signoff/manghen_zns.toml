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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
