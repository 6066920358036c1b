# Columbine-DCR

Columbine-DCR is the QZSS L1S disaster-report wake decoder of a handheld GNSS receiver. It captures
3-bit zero-IF I/Q samples from the RF front end, acquires a satellite from a 2 ms snapshot with a bank
of 64 code-phase correlators, tracks up to four satellites, decodes the K=7 rate 1/2 convolutional
code, frames the 250-bit L1S messages with CRC-24Q, queues DC Reports (types 43 and 44) and raises
`wake_irq` when a report names a subscribed region. It is one flat block, `columbine_dcr`, in
sky130hd at 78 MHz, with seven SRAM macros, four clocks (core_clk, axi_clk, fe_clk, scan_clk) and two
modes (func, shift).

![Routed layout of columbine_dcr](runs/route.png)

The picture is the routed layout of run `route-3` (runs/flow_scripts.rst), with the seven SRAMs, the
keep-out at the northwest corner and the signal and clock wires on met1 to met4. Its placement,
coloured by unit, is in runs/placement_units.png (runs/placement.rst).

## Release 1.0

Release 1.0 is the hand-off of the routed database of run `route-3`, the best routed database,
built by the scripts of commit dfc6beb. The scripted ECO on it (run `eco-6`) did not reach a clean route.
The complete sign-off run on `route-3`, `signoff-2`, ended in SIGNOFF FAIL on electrical, slack and
rtl (and on its record, since that run was named apart), with every other check passed, DRC and LVS
clean. `signoff run signoff/columbine_dcr.toml -D variant=base --release`, the committed
configuration on the same database, ended in `SIGNOFF FAIL columbine_dcr (not signed off): 27
passed; failed: rtl, slack, electrical, record`, the record item on 64 excepted endpoints against
the 66 that `signoff-1` recorded. The design is not signed off. Five rows
stay open in signoff/pending, each with its figure and cause:

- slew on 101 pins at ss, most of them on the long net of one SRAM output buffer and two read-port
  address pins, and capacitance on 2 pins (the ECO is to repair both);
- func setup at ss on 5 scan_in endpoints, -0.185 ns, behind a hold delay cell on the port net;
- core_clk insertion (3.932 ns) and skew (0.903 ns) at ss, after three recorded attempts;
- one register, `u_region_match.compare_equal`, that the rtl check cannot pair, since synthesis
  removes a constant register in its cone (runs/rtl_check.rst).

Closed since the first routed pass: the 397 tracking registers of the rtl check (a packed ring,
runs/rtl_check.rst), shift-mode hold, the clock-pin slew, axi_clk's balance with core_clk (0.054 ns
at ss, 0.045 ns at ff, from 0.492 and 0.193 ns), clock nets without parasitics, port registers behind
buffer chains, and the plan's cell count (runs/cell_count.rst). Mutants 9, 93 and 97 still survive,
each with its reason in runs/mutants.rst.

The hand-off views are built by `make views` from the final database and are committed under
views/ (LEF, and Liberty at ss_100C_1v60 and ff_n40C_1v95); `make liberty-check` compares the models
with the block's own timing. doc/integration.rst gives the clock arrivals, port budgets, resets, scan
chains, supplies and keep-out, and runs/lane_skew_ss.rpt and runs/lane_skew_ff.rpt the lane skew.

## Targets and results

Figures are from the runs named; runs/runs.rst lists them. Timing that touches an SRAM rests on the
kit's typical-only SRAM views with a 10% derate, so those paths are estimates, as are power and IR
drop, which count each SRAM at 2.5 mA. Clock and lane figures are late arrivals with the SDC's 5%
derate, read by the project's scripts with the flow's extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| placed cells (taps aside) | about 37,000 (the requirements' estimate); 63,573 in the corrected plan | 63,653: 58,962 logic cells and 4,691 antenna diodes (55,483 synthesized) | route-3 |
| starting utilization | 46% | 46.5% placed, 47.5% after routing, on the 2977 x 1932 um die | place-3, route-3 |
| setup, func, ss / tt / ff | 0 | -0.185 (missed, 5 endpoints) / 0.000 / 0.000 ns | signoff-2 |
| hold, func, ss / tt / ff | 0 | +0.381 / +0.159 / +0.083 ns | signoff-2 |
| setup, shift, ss / tt / ff | 0 | 0.000 / 0.000 / 0.000 ns | signoff-2 |
| hold, shift, ss / tt / ff | 0 | +0.258 / +0.159 / +0.083 ns | signoff-2 |
| slew and capacitance | Liberty's and the SDC's | 101 slew and 2 capacitance pins over at ss (missed) | signoff-2 |
| clock-pin slew | 150 ps at tt | within the limit (13 of 13 clock items) | signoff-2 |
| FE lane skew, ss / ff | within 1.0 ns | -0.200 to +0.645 / -0.075 to +0.166 ns | route-3 |
| spread between lanes, ss / ff | 0.3 ns | 0.045 / 0.014 ns | route-3 |
| core_clk insertion, ss / ff | 3.5 ns | 3.932 (missed) / 1.680 ns | route-3 |
| core_clk skew, ss / ff | 0.6 ns | 0.903 (missed) / 0.479 ns | route-3 |
| fe_clk insertion, ss / ff | 3.0 ns | 2.304 / 0.867 ns | route-3 |
| axi_clk mean less core_clk mean, ss / ff | balanced | +0.054 / +0.045 ns | route-3 |
| static IR drop | 3% | 0.080% (1.44 mV), fed over every met5 pin shape, at 118.9 mW | signoff-2 |
| DRC | 0 | 0 (the kit's KLayout deck, SRAMs as black boxes, density not checked) | signoff-2 |
| LVS | clean | clean, 11 of 11 items (SRAMs as the kit's black boxes) | signoff-2 |
| router violations, antennas | 0 | 0, 0 | route-3, signoff-2 |
| pass length | at most 4,180 cycles | 4,112 cycles | bench `test=workload` |
| bench on the RTL and on both netlists | every run passes | 15 of 15 items; gatesim 18 of 18 | signoff-2 |
| final netlist against the RTL | proved or matched | 1 register, `u_region_match.compare_equal`, not paired (missed) | signoff-2 |
| mutants | 85% of 30 and 70% of 20 | 29 of 30 and 18 of 20 | signoff-2 |
| coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches | signoff-2 |
| Liberty against the block, ss / ff | within a few ps (the check's 5 ps) | 0.4 / 0.3 ps, 61 figures each | route-3 |

A setup figure of 0.000 ns is a lockup latch's D pin, where the latch borrows time.

## Status

The RTL is frozen at commit 7645c4c, and coverage runs in CI. One change followed, with the rtl
check's report as its reason: the tracking channels' digit ring became a packed array.

`make signoff` was not run from a clean checkout for this release. The stages of `route-3` were built
by the committed scripts. One later change to flow/place.tcl, which only sets the SRAM buffers'
dont_touch marks after `global_connect` instead of before, was carried over to the stage stamps by
hand, since route-3's global routing joins those supplies itself. `signoff-2` is a complete
`signoff run` on it with the configuration's files pointed at the flow's own result instead of the
eco variant, without the rebuilt check. The
project's scripts on `route-3`: lane skew at ss and ff PASS, clock tree FAIL at ss and PASS at ff,
floorplan check PASS (0 of 120 port registers beyond 50 um, chains of 1,313 and 1,314 flops), the
Liberty check PASS at both corners, the scan shift simulation on route-3's final netlist PASS
(every chain, 0 wrong bits) and the four-state reset check PASS (400 cycles). The utilization
script was not run again; the floorplan check gives 46.5% at placement.

The project's clock tree and lane skew scripts read the flow's own SPEF, whose via resistances are
the platform's, about a tenth of the kit's for via3 and via4. With the kit's extraction (the ECO's
first session on route-3) core_clk's latest register came 0.29 ns later at ss before derating, so
the clock figures above are optimistic by about that much.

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

`make signoff` rebuilds every stage from a clean checkout, runs the scripted ECO on the routed
database (`make eco`, flow/eco.mk), builds the hand-off views (`make views`), which the sign-off
run's rebuilt check compares with views/, and runs the whole sign-off (`-j 10`) on the ECO's variant
and the project's own scripts: the scan shift simulation (`make scan-sim`), the four-state reset
check (`make xcheck`), the floorplan check, the lane skew and clock tree scripts at ss and ff on the
final SPEF (`make lane-skew`, `make clock-tree`), the Liberty check (`make liberty-check`) and the
utilization script (`make utilization`). The flow alone takes about four hours (4 threads a stage,
8 for detailed routing), and the sign-off run about an hour. `signoff run
signoff/columbine_dcr.toml -D variant=base` signs off the flow's own routed database instead.
`make views` writes the hand-off views (GDS, LEF, Liberty at both corners, netlists with and
without supply pins, SPEF at both corners, standalone SDC for each mode and corner) from the final
database, or from another with `FLOW_VIEWS_ODB` and `FLOW_VIEWS_GDS`, and `make views-commit` copies
the LEF and Liberty files to views/. `make flow-images-final` draws the routed layout and
`make flow-images-units` the placement by unit.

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
| doc/ | the plan, the interface, the integration notes and the design review |
| views/ | the committed LEF and Liberty views of the release |
| runs/ | the table of runs and their records |
