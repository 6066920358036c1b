{
  "top": "columbine_dcr",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.82, "target_ns": 12.82},
    {"port": "axi_clk", "period_ns": 25.64, "target_ns": 25.64},
    {"port": "FE_CLK", "period_ns": 30.547, "target_ns": 30.547},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false},
    {"port": "fe_rst_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/columbine",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Columbine-DCR requirements", "Fundamentals of GPS Receivers, chapter 12"]}
}
