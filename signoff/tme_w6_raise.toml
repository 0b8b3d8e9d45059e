# Lucanid-TME six-way derivative, clock raise signed off at 1.25 ns

include = ["signoff/tme_w6_raise.limits.toml", "signoff/tme_w6_settings.toml"]
design = "design_w6.json"
patience = 4

# Folder of the signed-off round under the derivative's build folder; a run of another round names -D round=FOLDER
[vars]
flow = "build/tme_w6"
round = "raise/round1"

[files]
synth = "$flow/synth.v"
odb = "$flow/$round/final.odb"
gds = "$flow/$round/final.gds"

# Reset synchronizer check at its wrapper, which the main bench may not reach
[[extra_bench]]
top = "tme_tb"
files = ["model/tme_model.sv", "tb/tme_tb.sv"]
defines = ["TME_TB_DUT=tme_w6", "TME_TB_WAYS=6", "TME_TB_RESET_SYNC_CHECK"]
plusargs = ["+test=resets"]

# Modes at the raised period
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

# Layout frozen against the routed derivative
[frozen]
start = "$flow/final.odb"
keep = ["logic", "ports", "pins", "outline", "clock_tree"]
reason = "The raise may only resize, swap thresholds, buffer and move up to 3% of the instances of the routed derivative."
