# Lucanid-TME functional ECO 1 on the routed base, signed off at 1.30 ns

include = ["signoff/tme_eco1.limits.toml", "signoff/tme_settings.toml"]
design = "design_eco1.json"
patience = 4

# Start database, and the ECO database under the flow's build folder
[vars]
flow = "build/tme"
eco = "build/tme/eco1"

[files]
synth = "build/eco1/synth/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_shift.sdc"]

# Power on the patched workload
[power]
mode = "func"
workload = "test=workload"

# Layout frozen against the routed base
[frozen]
start = "$flow/final.odb"
keep = ["ports", "pins", "outline", "clock_tree", "placement"]
except = ["spare_*"]
reason = "The ECO adds its patch and repair cells around the locked base and removes none of its cells. The spare groups (spare_*) add cells and flops whose clock pins are tied, so they join no clock tree and count as added registers."
