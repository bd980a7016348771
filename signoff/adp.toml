# Foshan-ADP hard macro, release 1.0: sign-off configuration
include = ["signoff/adp.limits.toml", "signoff/adp.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Release 1.0's hand-off views, kept in views/release-1.0, equal a fresh make views
[[rebuilt]]
committed = "views/release-1.0/adp.lef"
built = "build/views/adp.lef"

[[rebuilt]]
committed = "views/release-1.0/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/release-1.0/*.sdc"
built = "build/views/*.sdc"
