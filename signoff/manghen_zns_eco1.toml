include = ["signoff/manghen_zns_eco1.limits.toml", "signoff/manghen_zns_layout.toml"]
design = "design_eco1.json"

# Revision 02 is the metal-only change of revision 01's signed-off layout. The equivalence
# checks compare its netlist with the patched RTL and with that RTL synthesized anew.
[vars]
layout = "build/manghen_zns_eco1"
start = "build/manghen_zns"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# FROZEN
[frozen]
start = "$start/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "V7", "V8", "M9"]
reason = "Revision 02 is made in metal alone on spare cells that revision 01 already placed: every cell, fill included, keeps its master and place, and the M8 and M9 supply mesh with its vias stays as it is, so the base layers, the supply masks, the pins and the outline are those of revision 01."

# ECO GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/manghen_zns.sdc"]
vars = { SPEED_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/manghen_zns_shift.sdc"]
vars = { SPEED_GRADE = "900" }
