# Columbine-DCR

Columbine-DCR is the QZSS L1S disaster-report wake decoder of a handheld GNSS receiver. It captures
3-bit zero-IF I/Q samples from the RF front end, acquires a satellite from a 2 ms snapshot with a bank
of 64 code-phase correlators, tracks up to four satellites, decodes the K=7 rate 1/2 convolutional
code, frames the 250-bit L1S messages with CRC-24Q, queues DC Reports (types 43 and 44) and raises
`wake_irq` when a report names a subscribed region. It is one flat block, `columbine_dcr`, in
sky130hd at 78 MHz, with seven SRAM macros, four clocks (core_clk, axi_clk, fe_clk, scan_clk) and two
modes (func, shift).

![Routed layout of columbine_dcr](runs/route.png)

The picture is the routed layout of run `route-2` (runs/routing.rst), with the seven SRAMs, the
keep-out at the northwest corner and the signal and clock wires on met1 to met4.

## Targets and results

Figures are from the runs named; runs/runs.rst lists them and runs/signoff.rst holds the sign-off
run's excerpt. The design is not signed off: run `signoff-1` on the routed GDS of `route-2` ended
in SIGNOFF FAIL, and each miss stands in signoff/pending.

| Target | Limit | Measured | Run |
|---|---|---|---|
| placed cells (taps aside) | about 37,000 | 63,573 (55,418 synthesized) at 64 correlators (missed) | signoff-1 |
| starting utilization | 46% | 45.96% on the 2977 x 1932 um die, 47.5% after routing | route-2 |
| setup, func, ss / tt / ff | 0 | -0.046 (missed, 5 endpoints) / +1.223 / +1.657 ns | signoff-1 |
| hold, func, ss / tt / ff | 0 | +0.385 / +0.113 / +0.064 ns | signoff-1 |
| setup, shift, ss / tt / ff | 0 | +6.154 / +7.892 / +8.516 ns | signoff-1 |
| hold, shift, ss / tt / ff | 0 | -0.121 / -0.072 / -0.045 ns (missed, 2 endpoints) | signoff-1 |
| slew and capacitance | Liberty's and the SDC's | 113 slew and 4 capacitance pins over at ss (missed) | signoff-1 |
| FE lane skew, ss / ff | within 1.0 ns | -0.108 to +0.764 / -0.057 to +0.171 ns | route-2 |
| spread between lanes, ss / ff | 0.3 ns | 0.029 / 0.011 ns | route-2 |
| core_clk insertion, ss / ff | 3.5 ns | 3.860 (missed) / 1.640 ns | route-2 |
| core_clk skew, ss / ff | 0.6 ns | 0.734 (missed) / 0.444 ns | route-2 |
| fe_clk insertion, ss / ff | 3.0 ns | 2.243 / 0.843 ns | route-2 |
| clock-pin slew at tt | 150 ps | 157.5 ps on 1 of 10,513 pins (missed) | signoff-1 |
| axi_clk mean less core_clk mean, ss / ff | balanced | +0.492 (not balanced) / +0.193 ns | route-2 |
| static IR drop | 3% | 0.07% on VPWR, 0.09% on VGND, fed over every met5 pin shape, at 118.9 mW | signoff-1 |
| DRC | 0 | 0 (the kit's KLayout deck, SRAMs as black boxes) | signoff-1 |
| LVS | clean | clean, 11 of 11 items (SRAMs as the kit's black boxes) | signoff-1 |
| router violations, antennas | 0 | 0, 0 | route-2, signoff-1 |
| pass length | at most 4,180 cycles | 4,112 cycles | bench `test=workload` |
| bench on the RTL and on both netlists | every run passes | 9 of 9; gatesim 18 of 18 | signoff-1 |
| final netlist against the RTL | proved or matched | 397 registers of the tracking channels differ (missed) | signoff-1 |
| mutants | 85% of 30 and 70% of 20 | 29 of 30 and 18 of 20 | signoff-1 |
| coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches | signoff-1 |

Clock and lane figures are late arrivals with the SDC's 5% derate, read by the project's scripts
with the flow's extracted parasitics. Timing that touches an SRAM rests on the kit's typical-only
SRAM views with a 10% derate, so those paths are estimates, as are power and IR drop, which count
each SRAM at 2.5 mA.

## Status

The RTL is frozen at commit 7645c4c, and coverage runs in CI. A later RTL change needs a reason from
a report, a review or a failing test.

Closed: the specification, interface and integration notes, the design review, the reference model,
the RTL of every unit at full size, the testbench with mutants and coverage, constraints for both
modes, scan stitching with lockup latches and eight chains, the core_clk trunk, the front-end capture
clock and lane delays, routing on met1 to met4 with no router or antenna violation, the GDS, the
first complete sign-off run and the project's scripts on the routed database (runs/signoff.rst).

Open, each in signoff/pending with its figure: slew and capacitance on long nets around `u_region`,
5 setup endpoints on the scan_in budget in func mode, 2 hold endpoints in shift mode and one clock
pin's slew, which a scripted ECO on the routed database is to repair; 397 registers of the tracking
channels that the rtl check finds differing from the RTL after synthesis re-encoded them; core_clk insertion and skew at ss, which four
trunk designs missed (runs/clock_trunk.rst); and the planned cell count, which the design exceeds at
the smallest accepted number of correlators (runs/first_synthesis.rst).

## Using it

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME`, the sky130A kit at `$PDK_ROOT`, Verilator, Icarus Verilog, Yosys, OpenROAD, KLayout and
Python 3 with NumPy.

The test command is `make test`, which runs `signoff run signoff/columbine_dcr.toml --only
lock,design,bench,mutants,coverage`. CI (.ci/run) also runs the model's self-checks (`make model-test`), the
symbol-edge unit test (`make unit-symbols`), the four-state reset check (`make xcheck`), the flow
through global placement with its checks (`make ci-flow`, `make ci-flow-fails`), `signoff run
--early` on the placed database, and the floorplan check (`make check-floorplan`,
`make check-floorplan-fails`).

`make signoff` rebuilds every stage from a clean checkout and runs the whole sign-off and the project's
own scripts: the scan shift simulation (`make scan-sim`), the four-state reset check (`make xcheck`),
the lane skew and clock tree scripts at ss and ff on the final SPEF (`make lane-skew`,
`make clock-tree`), the utilization script (`make utilization`) and the floorplan check. It takes
about three hours on 8 threads, and `make flow-images-final` then draws the routed layout. `make views` writes the hand-off views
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
