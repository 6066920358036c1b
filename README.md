# Columbine-DCR

Columbine-DCR is the QZSS L1S disaster-report wake decoder of a handheld GNSS receiver. It captures
3-bit zero-IF I/Q samples from the RF front end, acquires a satellite from a 2 ms snapshot with a bank
of 64 code-phase correlators, tracks up to four satellites, decodes the K=7 rate 1/2 convolutional
code, frames the 250-bit L1S messages with CRC-24Q, queues DC Reports (types 43 and 44) and raises
`wake_irq` when a report names a subscribed region. It is one flat block, `columbine_dcr`, in
sky130hd at 78 MHz, with seven SRAM macros, four clocks (core_clk, axi_clk, fe_clk, scan_clk) and two
modes (func, shift).

![Placement of columbine_dcr](runs/placement.png)

The picture is the detailed placement of run `place-abc` (see runs/).

## Targets and results

Figures are from the runs named, on the commit that holds this README. Nothing is signed off yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| placed cells (taps aside) | about 37,000 | 55,908 at 64 correlators | place-abc |
| starting utilization | 46% | 51.1% on the 2800 x 1856 um die | place-abc |
| core_clk setup, ss, placed, ideal clocks | no worse than -0.64 ns | +2.208 ns | place-abc |
| axi_clk setup, ss, placed | within 5% of the period | +3.044 ns | place-abc |
| fe_clk setup, ss, placed | within 5% of the period | +1.422 ns | place-abc |
| hold, ff, placed | 0 | +0.117 ns | place-abc |
| pass length | at most 4,180 cycles | 4,112 cycles | bench `test=workload` |
| bench on the RTL | every run passes | 8 of 8 | `make test` |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | `make test` |
| coverage | 90% of lines and branches | 99.4% of lines, 98.7% of branches | signoff `--only coverage` |

Routed figures (setup and hold in each mode at ss and ff, lane skew, clock insertion and skew, IR
drop, DRC and LVS) come with the first routed run.

## Status

Closed: the specification and interface, the reference model, the RTL of every unit at full size,
the testbench with mutants and coverage, constraints for both modes, and the flow through placement
with its checks. Open: scan stitching, clock trees, routing, GDS and the full sign-off run, and the
planned cell count, which the design exceeds at the smallest accepted number of correlators (runs/
first_synthesis.rst).

## Using it

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME`, the sky130A kit at `$PDK_ROOT`, Verilator, Icarus Verilog, Yosys, OpenROAD, KLayout and
Python 3 with NumPy.

The test command is `make test`, which runs `signoff run signoff/columbine_dcr.toml --only
lock,design,bench,mutants`. CI (.ci/run) also runs the model's self-checks (`make model-test`), the
symbol-edge unit test (`make unit-symbols`), the four-state reset check (`make xcheck`), the flow
through global placement with its checks (`make ci-flow`, `make ci-flow-fails`), `signoff run
--early` on the placed database, and the floorplan check (`make check-floorplan`,
`make check-floorplan-fails`).

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench and its SRAM models |
| model/ | the Python reference model and the case generators |
| tests/ | cases, the unit test, the four-state check and the scan shift simulation |
| constraints/ | one SDC per mode, and the flow's |
| flow/ | the ORFS configuration and the hook scripts |
| scripts/ | the floorplan check and the measurement scripts |
| signoff/ | the sign-off configuration and its locked limits |
| doc/ | the plan, the interface and the design review |
| runs/ | the table of runs and their records |
