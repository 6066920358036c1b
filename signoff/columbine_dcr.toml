include = ["signoff/columbine_dcr.limits.toml", "signoff/columbine_dcr.common.toml"]
# The variant signed off is the scripted ECO's result on the routed database (flow/eco.mk), or with
# -D variant=base the flow's own routed database.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/sky130hd/columbine_dcr/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/columbine_dcr/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/columbine_dcr/$variant/6_final.gds"

