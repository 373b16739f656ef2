include = ["signoff/hornet_hex.limits.toml", "signoff/hornet_hex.power.toml", "signoff/hornet_hex.common.toml"]
design = "design.json"

# the time-outs are tripled for 62,000 cells, ten macros and 3.8 mm2 of
# die, so that the decks and the gate-level runs are not cut short
patience = 3

# the kit's main rule decks run in full. The extra (maximum) rule decks are
# left out, as a release run leaves them out above 10,000 cells: they run
# flat on one thread, and on this die two of the six had not ended after
# 135 minutes (run r15), while the four that ended found nothing
[decks]
extra_rules = false

# the flow's build folder; another run is judged with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# modes, func first as the main one
[[mode]]
name = "func"
sdc = ["constraints/hornet_hex.sdc"]
vars = { SDC_MODE = "func", PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/hornet_hex.sdc"]
vars = { SDC_MODE = "shift" }
