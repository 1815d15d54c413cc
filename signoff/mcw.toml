# mcw sign-off configuration

include = ["$limits", "signoff/mcw_common.toml"]
design = "design.json"

# Flow build folder, which -D build=FOLDER points at another build
[vars]
build = "build/flow"
limits = "signoff/mcw.limits.toml"

[files]
synth = "$build/synth/mcw.v"
def = "$build/final/mcw.def"
gds = "$build/final/mcw.gds"
