include = ["signoff/columbine_dcr.limits.toml", "signoff/columbine_dcr.common.toml"]
name = "columbine_dcr"

# release 1.4: the ECO of flow/eco2.mk on release 1.3's final database. It is built from its own
# commit (tag v1.4), where base, eco and eco2 are the variants of its flow and ECOs; later commits
# build release 1.5 in variants of its own.
[vars]
variant = "eco2"

[files]
synth = "build/flow/results/sky130hd/columbine_dcr/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/columbine_dcr/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/columbine_dcr/$variant/6_final.gds"

# Cells that the ECO adds carry the names it gives them: balance stages (*_layer_*), SRAM clock
# leaves (*_leaf), inverter pairs at the SRAM address and mask pins (*_pair_a, *_pair_b), delay
# cells of hold repair and antenna diodes. The one start cell that moves is a tie cell, which the
# ECO's legalization leaves free as the closure ECO's does.
[frozen]
start = "build/flow/results/sky130hd/columbine_dcr/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
except = ["u_region_match._2724__152"]
reason = "the ECO adds balance stages at the roots of rerouted core_clk branches, a leaf buffer at each SRAM clock pin over its slew, an inverter pair at each SRAM address and mask pin over 0.054 ns at ss, hold delay cells in both modes and antenna diodes; u_region_match._2724__152, a conb_1 tie cell beside the u_region pairs, moves one site (0.46 um) west in legalization, where tie cells stay free because of their padding rule against npc.2"
