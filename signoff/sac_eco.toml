include = ["signoff/sac.limits.toml", "signoff/sac_logic.toml", "signoff/sac_common.toml"]
name = "sac-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/sac.v"
def = "build/eco/qos3_redirect/final.def"
gds = "build/eco/gds/sac.gds"

# Metal-only change on the base layout
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree", "placement"]
# Layers that the change leaves as they are: it rewires on M1 to M4 and the vias V1 to V3, and every
# layer above M4 keeps its wires, vias and fill
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.2 changes the policy's outcome for class 3 by rewiring spare cells of the routed base layout, so every cell, pin and clock tree stays where it is, and the layers above M4 stay as they are"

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

# Faults of the ECO's own checks. The copy keeps the work tree's file dates, so a command names its
# target's built prerequisites with make -o, and needs lists the large built files that it reads.

# Equivalence of the routed netlist with the patched RTL: the base's netlist in place of the ECO's
[[fault]]
name = "eco_equiv_base_netlist"
build = "cp --remove-destination build/pnr/final.v build/eco/qos3_redirect/final.v"
command = "make eco-equiv-final -o build/eco/qos3_redirect/final.v -o build/eco/qos3_redirect/final.def -o build/eco/synth/sac.v"
says = "equiv: FAIL, expected equivalent"
needs = ["build/pnr/final.v", "build/eco/qos3_redirect/final.v", "build/eco/synth/sac.v", "build/eco/synth/stages"]
