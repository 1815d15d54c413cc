# mcw release 1.2 sign-off configuration, a metal revision of release 1.1

name = "mcw-1.2"
include = ["$limits", "signoff/mcw_common.toml"]
design = "eco/design.json"

# Build folders of the base flow and of the revision's synthesis
[vars]
build = "build/flow"
eco = "build/eco"
limits = "signoff/mcw.limits.toml"

[files]
synth = "$eco/synth/mcw.v"
def = "$build/metal_eco/mcw.def"
gds = "$build/metal_eco/mcw.gds"

# The base layers, pins, outline, ports and clock tree of release 1.1 stand unchanged
[frozen]
start = "$build/final/mcw.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "release 1.2 changes only the metal of release 1.1, whose base layers are already made"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Response blank flag, a spare flop of the base
[[crossing]]
scheme = "qualified"
from = ["spare_63_sdfhx1_1"]
reason = "the core sets the STATUS write flag when it carries the request out and holds it until the next request, and the ring loads its response only after its synchronized acknowledge"
