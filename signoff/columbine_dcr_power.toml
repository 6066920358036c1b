include = ["signoff/columbine_dcr.limits.toml", "signoff/columbine_dcr.common.toml"]
name = "columbine_dcr"

# release 1.5: the RTL with the workload's clock gates, built again from synthesis by the flow, the
# closure ECO (flow/eco.mk) and the second ECO (flow/eco2.mk)
[vars]
flow = "power"
variant = "power_eco2"

[files]
synth = "build/flow/results/sky130hd/columbine_dcr/$flow/1_2_yosys.v"
odb = "build/flow/results/sky130hd/columbine_dcr/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/columbine_dcr/$variant/6_final.gds"

# release 1.4 drew 119.6 mW on the workload run
[[goal]]
figure = "power_mw"
max = 100
