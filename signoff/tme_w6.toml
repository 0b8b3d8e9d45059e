# Lucanid-TME six-way derivative, signed off at 1.30 ns

include = ["signoff/tme_w6.limits.toml", "signoff/tme_w6_settings.toml"]
design = "design_w6.json"
patience = 4

# Build folder of the flow, which a run of an earlier database can name with -D flow=FOLDER
[vars]
flow = "build/tme_w6"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# Reset synchronizer check at its wrapper, which the main bench may not reach
[[extra_bench]]
top = "tme_tb"
files = ["model/tme_model.sv", "tb/tme_tb.sv"]
defines = ["TME_TB_DUT=tme_w6", "TME_TB_WAYS=6", "TME_TB_RESET_SYNC_CHECK"]
plusargs = ["+test=resets"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/tme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_shift.sdc"]


# Power on the workload
[power]
mode = "func"
workload = "test=workload"
