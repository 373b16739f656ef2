include = ["signoff/hornet_hex.limits.toml", "signoff/hornet_hex.power.toml", "signoff/hornet_hex.common.toml"]
name = "hornet_hex_eco"
design = "design.json"

# the time-outs are tripled for 62,000 cells, ten macros and 3.8 mm2 of
# die, so that the decks and the gate-level runs are not cut short
patience = 3

# the kit's main rule decks run in full, the extra ones are left out as in
# the base revision's configuration
[decks]
extra_rules = false

# the ECO revision's build folder and the base revision's, from which it
# starts; other runs are judged with -D build=FOLDER -D base=FOLDER
[vars]
build = "build/flow/eco"
base = "build/flow"

# the netlist that the ECO revision must equal is the base revision's
# synthesized netlist, from the same RTL
[files]
synth = "$base/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# the ECO keeps ports, pins, outline, clock tree and logic; cells may be
# resized, buffered or moved
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "a timing ECO on the routed base revision: macros, pins, power grid and clock tree are frozen, and no flop is added or removed"

# the ECO may add or move at most 2% of the base revision's 66,074 instances
# (run r20b: 66,064 standard cells without fillers and 10 macros)
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_moved) / 66074"
max = 2

# the power workload runs at the ECO period, as the functional mode signs
# it off; the feed points come from hornet_hex.power.toml
[power]
workload = "test=workload +period_ns=7.2"

# modes, func first as the main one, at the ECO period
[[mode]]
name = "func"
sdc = ["constraints/hornet_hex.sdc"]
vars = { SDC_MODE = "func", PERIOD = "7.2" }

[[mode]]
name = "shift"
sdc = ["constraints/hornet_hex.sdc"]
vars = { SDC_MODE = "shift" }
