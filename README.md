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

Figures are from the runs named (runs/runs.rst has each run's record). Nothing is signed off: no
routed database has been through the full `signoff run` yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| placed cells (taps aside) | about 37,000 | 55,908 at 64 correlators (missed) | place-abc |
| starting utilization | 46% | 46.1% on the 2977 x 1932 um die | cts-1 floorplan |
| core_clk setup, ss, placed, ideal clocks | no worse than -0.64 ns | +2.208 ns | place-abc |
| axi_clk setup, ss, placed | within 5% of the period | +3.044 ns | place-abc |
| fe_clk setup, ss, placed | within 5% of the period | +1.422 ns | place-abc |
| setup after the clock tree, ss | 0 | no violation | cts-1 |
| hold after the clock tree, ff | 0 | 581 endpoints repaired | cts-1 |
| FE lane skew, ss / ff | within 1.0 ns | -0.314 to +0.429 / -0.084 to +0.103 ns | cts-1 |
| spread between lanes, ss / ff | 0.3 ns | 0.022 / 0.008 ns | cts-1 |
| core_clk insertion, ss / ff | 3.5 ns | 5.249 (missed) / 2.068 ns | cts-1 |
| core_clk skew, ss / ff | 0.6 ns | 0.911 (missed) / 0.344 ns | cts-1 |
| fe_clk insertion, ss / ff | 3.0 ns | 1.749 / 0.669 ns | cts-1 |
| pass length | at most 4,180 cycles | 4,112 cycles | bench `test=workload` |
| bench on the RTL | every run passes | 9 of 9 | `make test` |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | `make test` |
| coverage | 90% of lines and branches | 99.4% of lines, 98.7% of branches | `make test` |

Clock figures are with placement-estimated wires. Routed setup and hold in each mode, IR drop, DRC
and LVS come with the first routed run.

## Status

The RTL is frozen at commit 7645c4c. A later RTL change needs a reason from a report, a review or a
failing test.

Closed: the specification, interface and integration notes, the design review, the reference model,
the RTL of every unit at full size, the testbench with mutants and coverage, constraints for both
modes, the flow through placement with its checks, scan stitching, the first clock tree with the
front-end lanes within budget, and the project's own measurement scripts. Open, each in
signoff/pending where it has a figure: core_clk insertion and skew at ss, routing and GDS, the full
sign-off run, and the planned cell count, which the design exceeds at the smallest accepted number of
correlators (runs/first_synthesis.rst).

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

`make signoff` rebuilds every stage from a clean checkout and runs the whole sign-off and the project's
own scripts: the scan shift simulation (`make scan-sim`), the four-state reset check (`make xcheck`),
the lane skew and clock tree scripts at ss and ff (`make lane-skew`, `make clock-tree`), the
utilization script (`make utilization`) and the floorplan check. `make views` writes the hand-off views
(GDS, LEF, Liberty at both corners, netlist, SPEF, SDC) from the final database.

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
