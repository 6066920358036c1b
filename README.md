# Columbine-DCR

Columbine-DCR is the QZSS L1S disaster-report wake decoder of a handheld GNSS receiver. It captures
3-bit zero-IF I/Q samples from the RF front end, acquires a satellite from a 2 ms snapshot with a bank
of 64 code-phase correlators, tracks up to four satellites, decodes the K=7 rate 1/2 convolutional
code, frames the 250-bit L1S messages with CRC-24Q, queues DC Reports (types 43 and 44) and raises
`wake_irq` when a report names a subscribed region. It is one flat block, `columbine_dcr`, in
sky130hd at 78 MHz, with seven SRAM macros, four clocks (core_clk, axi_clk, fe_clk, scan_clk) and two
modes (func, shift).

![Routed layout of columbine_dcr](runs/route.png)

The picture is the routed layout of run `eco-9`, the scripted ECO on the routed database of run
`route-3` (runs/eco.rst), with the seven SRAMs, the keep-out at the northwest corner and the signal
and clock wires on met1 to met4. Its placement, coloured by unit, is in runs/placement_units.png
(runs/placement.rst).

## Release 1.1

Release 1.1 (tag `v1.1`) hands off `eco-9`, the scripted ECO (`make eco`, flow/eco.mk) on the routed
database of `route-3`, with the scripts of commit 2ddf290 (runs/eco.rst). The release run,
`signoff run signoff/columbine_dcr.toml --release -j 8` (run `release-2`, the committed configuration
with the eco variant and the views of `eco-9`), ended in `SIGNOFF PASS columbine_dcr: 31 passed; not
applicable: frozen, levels, faults`, with DRC 0 and LVS clean. Its record item compared its figures
with those that `signoff-3`, the complete `--record` run on the same database, wrote to
runs/signoff.csv. `signoff-3` itself ended in `SIGNOFF FAIL ... failed: slack, electrical` only on
three pending rows that the ECO had made stale (`nothing fails under the pending row ...: remove the
row`); they were removed before the release run read signoff/pending.

Release 1.0 (tag `v1.0`) had handed off `route-3` itself, whose release run ended in SIGNOFF FAIL
on rtl, slack, electrical and record. Closed since then:

- slack: func setup at ss, from -0.185 ns on 5 scan_in endpoints to met, by shortening the flow's hold
  cells on those port nets, with hold still met in both modes (+0.076 ns at ff);
- electrical: the 101 slew and 2 capacitance pins at ss. The SRAM output buffer's long net and the
  other cells were repaired by the ECO. The SRAM address and mask pins, and the tied address pins of
  the deselected read port, are listed as macro pins, which sign-off holds to the SDC's design limit
  of 1.5 ns (the cells' own), since no cell of the kit holds the views' 0.06 ns at ss once a wire joins
  the pin. Their own worst is 0.0666 ns at ss, with 50 of 90 pins over 0.06 ns; the two tied pins of
  `u_pmap0` reach 0.221 ns on about 100 fF of tie net round the macro;
- rtl: bit 0 of the region matcher's width mask is written as a constant, and the check proves 11,135
  of 11,135 registers (runs/rtl_check.rst). `route-3` was laid out from the synthesis before that
  change; the synthesis of the current RTL is the ECO's netlist of record, and the equiv check proves
  the final netlist equal to it.

Open: core_clk insertion (4.080 ns) and skew (1.049 ns) at ss, against the specification's 3.5 and
0.6 ns, measured by the project's clock tree script, after three recorded attempts (signoff/pending,
runs/clock_trunk.rst); at ff they pass. The plan's 0.06 ns at the SRAM address and mask pins is met
by 40 of 90 pins at ss. `make signoff` was not run from a clean checkout (see Status). Mutants 9, 93
and 97 still survive, each with its reason in runs/mutants.rst.

The hand-off views are built by `make views` from the final database and are committed under
views/ (LEF, and Liberty at ss_100C_1v60 and ff_n40C_1v95), now from `eco-9`; `make liberty-check`
compares the models with the block's own timing. doc/integration.rst gives the clock arrivals, port
budgets, resets, scan chains, supplies and keep-out, and runs/lane_skew_ss.rpt and
runs/lane_skew_ff.rpt the lane skew of `eco-9`.

## Targets and results

Figures are from the runs named; runs/runs.rst lists them. Timing that touches an SRAM rests on the
kit's typical-only SRAM views with a 10% derate, so those paths are estimates, as are power and IR
drop, which count each SRAM at 2.5 mA. Clock and lane figures are late arrivals with the SDC's 5%
derate, read by the project's scripts with the flow's extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| placed cells (taps aside) | about 37,000 (the requirements' estimate); 63,573 in the corrected plan | 63,927 (55,494 synthesized) | eco-9, signoff-3 |
| starting utilization | 46% | 45.97% at the floorplan; 46.9% after the ECO, on the 2977 x 1932 um die | route-3, signoff-3 |
| setup, func, ss / tt / ff | 0 | 0.000 / 0.000 / 0.000 ns | signoff-3 |
| hold, func, ss / tt / ff | 0 | +0.424 / +0.160 / +0.076 ns | signoff-3 |
| setup, shift, ss / tt / ff | 0 | 0.000 / 0.000 / 0.000 ns | signoff-3 |
| hold, shift, ss / tt / ff | 0 | +0.257 / +0.156 / +0.076 ns | signoff-3 |
| slew and capacitance | Liberty's and the SDC's | no pin over at any corner in either mode; 152 listed SRAM pins held to the SDC's 1.5 ns | signoff-3 |
| SRAM address and mask transition, ss | 0.06 ns (the plan's, run-time view) | 0.0578 to 0.0666 ns; 50 of 90 pins over (missed) | eco-9 |
| clock-pin slew | 150 ps at tt | 142.5 ps | signoff-3 |
| port registers from the clock's mean, ss | 0.5 ns (core_clk), 0.77 ns (axi_clk) | 0.489 / 0.086 ns | signoff-3 |
| FE lane skew, ss / ff | within 1.0 ns | -0.092 to +0.736 / -0.075 to +0.166 ns | eco-9 |
| spread between lanes, ss / ff | 0.3 ns | 0.040 / 0.016 ns | eco-9 |
| core_clk insertion, ss / ff | 3.5 ns | 4.080 (missed) / 1.602 ns | eco-9 |
| core_clk skew, ss / ff | 0.6 ns | 1.049 (missed) / 0.400 ns | eco-9 |
| fe_clk insertion, ss / ff | 3.0 ns | 2.301 / 0.866 ns | eco-9 |
| axi_clk mean less core_clk mean, ss / ff | balanced | +0.040 / +0.041 ns | eco-9 |
| static IR drop | 3% | 0.079% (1.43 mV), fed over every met5 pin shape, at 118.9 mW | signoff-3 |
| DRC | 0 | 0 (the kit's KLayout deck, SRAMs as black boxes, density not checked) | signoff-3 |
| LVS | clean | clean, 11 of 11 items (SRAMs as the kit's black boxes) | signoff-3 |
| router violations, antennas | 0 | 0, 0 | eco-9, signoff-3 |
| pass length | at most 4,180 cycles | 4,112 cycles | bench `test=workload` |
| bench on the RTL and on both netlists | every run passes | 15 of 15 items; gatesim 18 of 18 | signoff-3 |
| final netlist against the RTL | proved or matched | 11,135 of 11,135 registers proved | signoff-3 |
| mutants | 85% of 30 and 70% of 20 | 97% and 90% (29 of 30 and 18 of 20) | signoff-3 |
| coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches | signoff-3 |
| Liberty against the block, ss / ff | within a few ps (the check's 5 ps) | PASS at both corners, 0.3 ps at most, 61 figures each | eco-9 |

A setup figure of 0.000 ns is a lockup latch's D pin, where the latch borrows time.

## Status

The RTL is frozen at commit 7645c4c, and coverage runs in CI. Two changes followed, each with the rtl
check's report as its reason: the tracking channels' digit ring became a packed array, and the
region matcher's constant mask bit is no longer a register.

`make signoff` was not run from a clean checkout. From a clean checkout it synthesizes the current
RTL and lays it out anew, which has not been done: `route-3` was built by the scripts of commit dfc6beb
from the synthesis before the region matcher's change, and one later change to flow/place.tcl (the
SRAM buffers' dont_touch marks set after `global_connect`) was carried over to its stage stamps by
hand. The steps of `make signoff` were run one by one on it: `make eco` with `ECO_INPUT` naming a
copy of `route-3`'s final database, `make views` and `make views-commit` on `eco-9`, the sign-off run
`signoff-3` as `make signoff SIGNOFF_FLAGS=--record` runs it, then the release run, and the project's scripts on `eco-9`: the scan shift simulation PASS (every chain, 0 wrong
bits), the four-state reset check PASS, the floorplan check PASS (0 of 120 port registers beyond 50
um, chains of 1,313 and 1,314 flops, 47.6%), the utilization script PASS (45.97% at the floorplan),
the lane skew script PASS at ss and ff, the Liberty check PASS at both corners (0.3 ps at most), and
the clock tree script FAIL at ss and PASS at ff.

The project's clock tree and lane skew scripts read the flow's own SPEF, whose via resistances are
the platform's, about a tenth of the kit's for via3 and via4. The lane skew reports in runs/ read the
hand-off SPEF, extracted with the kit's via resistances, instead. The ECO report's own line for the
SRAM pins' transition read two digits in `eco-9` (corrected since, not run again).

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
database (`make eco`, flow/eco.mk; `ECO_INPUT` names another routed database), builds the hand-off views (`make views`), which the sign-off
run's rebuilt check compares with views/, and runs the whole sign-off (`-j 12`) on the ECO's variant
and the project's own scripts: the scan shift simulation (`make scan-sim`), the four-state reset
check (`make xcheck`), the floorplan check, the lane skew and clock tree scripts at ss and ff on the
final SPEF (`make lane-skew`, `make clock-tree`), the Liberty check (`make liberty-check`) and the
utilization script (`make utilization`). `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. The flow
alone takes about four hours (4 threads a stage, 12 for detailed routing), the ECO about three, and
the sign-off run about an hour. `signoff run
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
