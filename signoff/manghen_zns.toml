include = ["signoff/manghen_zns.limits.toml", "signoff/manghen_zns_layout.toml"]
design = "design.json"

# The build folder of the layout, which a trial build can replace with -D layout=FOLDER.
[vars]
layout = "build/manghen_zns"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/manghen_zns.sdc"]
vars = { SPEED_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/manghen_zns_shift.sdc"]
vars = { SPEED_GRADE = "900" }
