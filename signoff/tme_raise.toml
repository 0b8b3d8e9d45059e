# Lucanid-TME clock raise, signed off at 1.25 ns

include = ["signoff/tme.limits.toml", "signoff/tme_settings.toml"]
design = "design.json"
patience = 4

# Folder of the signed-off round under the flow's build folder; a run of round 1 alone names -D round=raise
[vars]
flow = "build/tme"
round = "raise/round2"

[files]
synth = "$flow/synth.v"
odb = "$flow/$round/final.odb"
gds = "$flow/$round/final.gds"

# Raised core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.039]

# modes at the raised period
[[mode]]
name = "func"
sdc = ["constraints/tme_func.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/tme_shift.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

# Power on the workload at the raised period
[power]
mode = "func"
workload = "test=workload +period_ns=1.25"

# Layout frozen against the routed base
[frozen]
start = "$flow/final.odb"
keep = ["logic", "ports", "pins", "outline", "clock_tree"]
reason = "The raise may only resize, swap thresholds, buffer and move up to 3% of the instances of the routed base."

# Raised period reached
[[goal]]
figure = "period_core_clk_ns"
max = 1.25
