include = ["signoff/columbine_dcr.limits.toml", "signoff/columbine_dcr.common.toml"]
# The RTL's checks, and CI's early run on the placed database. The variant signed off is the closure
# ECO's result on the routed database (flow/eco.mk), or with -D variant=power the flow's own routed
# database.
[vars]
flow = "power"
variant = "power_eco"

[files]
synth = "build/flow/results/sky130hd/columbine_dcr/$flow/1_2_yosys.v"
odb = "build/flow/results/sky130hd/columbine_dcr/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/columbine_dcr/$variant/6_final.gds"
