# Lucanid-TME functional ECO 1 on the raised database, signed off at 1.25 ns

include = ["signoff/tme_raise_eco1.limits.toml", "signoff/tme_settings.toml"]
design = "design_eco1.json"
patience = 4

# Start database, and the ECO database under the flow's build folder
[vars]
flow = "build/tme"
start = "build/tme/raise/round2"
eco = "build/tme/raise/round2/eco1"

[files]
synth = "build/eco1/synth/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# modes at the raised period
[[mode]]
name = "func"
sdc = ["constraints/tme_func.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/tme_shift.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

# Power on the patched workload at the raised period
[power]
mode = "func"
workload = "test=workload +period_ns=1.25"

# Layout frozen against the raised database
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "outline", "clock_tree", "placement"]
except = ["spare_*"]
reason = "The ECO adds its patch and repair cells around the locked raised database and removes none of its cells. The spare groups (spare_*) add cells and flops whose clock pins are tied, so they join no clock tree and count as added registers."
