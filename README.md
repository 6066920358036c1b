# Columbine-DCR

Columbine-DCR is the QZSS L1S disaster-report wake decoder of a handheld GNSS receiver. It captures
3-bit zero-IF I/Q samples from the RF front end, acquires a satellite from a 2 ms snapshot with a bank
of 64 code-phase correlators, tracks up to four satellites, decodes the K=7 rate 1/2 convolutional
code, frames the 250-bit L1S messages with CRC-24Q, queues DC Reports (types 43 and 44) and raises
`wake_irq` when a report names a subscribed region. The host reaches its registers through an
AXI4-Lite slave.

The block is one flat design, `columbine_dcr`, in sky130hd at 78 MHz. It contains seven SRAM macros
and has four clocks (core_clk, axi_clk, fe_clk, scan_clk) and two modes (func, shift).

<img src="runs/route_release_1_4.png" width="560" alt="Routed layout of columbine_dcr, release 1.4">

The picture is the routed layout of release 1.4, run `eco-33` (make flow-images-final in the checkout of `clean-5`). It shows the
seven SRAMs, the keep-out at the northwest corner and the signal and clock wires on met1 to met4.

## Targets and results

The table gives release 1.4, the hand-off. Release 1.5, which cuts the workload's power with clock
gates, is built but not released (see Status). Each figure names the run that made it, and the
[runs table](runs/runs.rst) lists the runs. Release
1.4's figures come from `make signoff` in a clean checkout with an empty build folder (`clean-5`,
[clean checkouts](runs/clean.rst)): the flow `route-9`, the closure ECO `eco-32`, release 1.4's ECO
`eco-33`, the views, the sign-off run `signoff-10` on the ECO's configuration
(signoff/columbine_dcr_eco.toml) and the project's scripts. The run was stopped once at the start of
release 1.4's ECO, when its scripts changed (d50399b), and finished at affd991. Timing that touches an SRAM rests on the kit's typical-only SRAM views
with a 10% derate, so those paths are estimates, as are power and IR drop, which count each SRAM at
2.5 mA. Clock and lane figures are late arrivals with the SDC's 5% derate, read by the project's
scripts on the hand-off SPEF of each corner (kit via resistances).

| Target | Limit | Measured | Run |
|---|---|---|---|
| placed cells (taps aside) | about 37,000 (the requirements' estimate); 63,573 in the corrected plan | 63,324 (55,494 synthesized) | signoff-10 |
| starting utilization | 46% | 45.97% at the floorplan; 46.9% after the ECOs, on the 2977 x 1932 um die | signoff-10 |
| setup, func, ss / tt / ff | 0 | 0.000 / 0.000 / 0.000 ns at a lockup latch; registers and SRAMs +0.211 / +1.365 / +1.738 ns | signoff-10; registers from eco-33's ECO report |
| hold, func, ss / tt / ff | 0 | +0.408 / +0.164 / +0.077 ns | signoff-10 |
| setup, shift, ss / tt / ff | 0 | 0.000 / 0.000 / 0.000 ns at a lockup latch; registers +6.115 / +7.788 / +8.442 ns | signoff-10; registers from eco-33's ECO report |
| hold, shift, ss / tt / ff | 0 | +0.404 / +0.145 / +0.062 ns | signoff-10 |
| slew and capacitance | Liberty's and the SDC's | no pin over at any corner in either mode; the listed SRAM pins held to the SDC's 1.5 ns | signoff-10 |
| SRAM address and mask transition, ss | 0.06 ns (the plan's, run-time view) | up to 0.0440 ns, 0 of 90 over | eco-33 (make sram-pins) |
| clock-pin slew | 150 ps at tt | 131.3 ps at registers; SRAM clock pins up to 140.1 ps | signoff-10, eco-33 (make sram-pins) |
| port registers from the clock's mean, ss | 0.5 ns (core_clk), 0.77 ns (axi_clk) | 0.272 ns at most | signoff-10 |
| spread between FE lanes, ss / ff | 0.3 ns | 0.010 / 0.003 ns, every lane within 1.0 ns | eco-33 (make lane-skew) |
| core_clk insertion, ss / ff | 3.5 ns | 3.700 (missed) / 1.377 ns | eco-33 (make clock-tree) |
| core_clk skew, ss / ff | 0.6 ns | 0.515 / 0.192 ns; STA's worst register pair 1.216 / 0.676 ns, for information | eco-33 (make clock-tree) |
| core_clk distribution on met3 and met4 | no wire on li1, met1 or met2 beyond 15 um a pin (the plan's) | 0 of 97 nets over | eco-33 (make clock-layers) |
| fe_clk insertion, ss / ff | 3.0 ns | 2.654 / 0.975 ns | eco-33 (make clock-tree) |
| axi_clk mean less core_clk mean, ss / ff | within 0.1 ns | -0.011 / -0.006 ns | eco-33 (make clock-tree) |
| workload power (sign-off power check, tt) | at most 100 mW, release 1.5's goal | 119.57 mW (release 1.4); 81.85 mW on release 1.5's build, not released | power-1, signoff-13 |
| static IR drop | 3% | 0.081% (1.461 mV), fed over every met5 pin shape, at 119.6 mW | signoff-10 |
| DRC | 0 | 0 (the kit's KLayout deck, SRAMs as black boxes, density not checked) | signoff-10 |
| LVS | clean | clean, 11 of 11 items (SRAMs as the kit's black boxes) | signoff-10 |
| router violations, antennas | 0 | 0, 0 | eco-33, signoff-10 |
| frozen against release 1.3 | ports, pins, pin order, outline, logic and placement kept | 7 of 7 items; 187 cells added, 0 removed, 0 resized, 1 tie cell moved (excepted), 315 nets rerouted | signoff-10 |
| pass length | at most 4,180 cycles | 4,112 cycles | bench `test=workload` |
| bench on the RTL and on both netlists | every run passes | 16 of 16 items; gatesim 20 of 20 | signoff-10 |
| final netlist against the RTL | proved or matched | 6 of 6 items | signoff-10 |
| mutants | 85% of 30 and 70% of 20 | 100% and 95% (30 of 30 and 19 of 20) | signoff-10 |
| coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches | signoff-10 |
| Liberty against the block, ss / ff | within a few ps (the check's 5 ps) | PASS at both corners, 61 figures each, 0.5 ps at most at ss and 0.3 ps at ff | eco-33 (make liberty-check) |

A setup figure of 0.000 ns is at the D pin of a lockup latch, where the latch borrows time. The
register figures beside it are the worst setup checks on registers and SRAMs, taken from the ECO's
final report on its extraction of `eco-33`.

## Status

Release 1.4 is the hand-off, recorded at commit 10da743 (tag v1.4). Its layout is `eco-33`, a
scripted ECO (`make eco2` at that commit) on release 1.3's final database, built by `make signoff`
in a clean checkout with an empty build folder (`clean-5`). The sign-off run `signoff-10` on the
ECO's configuration ended in `SIGNOFF PASS columbine_dcr: 32 passed; not applicable: levels,
faults`, with the lock and the frozen comparison with release 1.3 among the passes, and so did the
release run `release-6` at 527499c with the committed views. The
[release 1.4 record](runs/eco_release_1_4.rst) gives its trials and figures, and
[Releases](runs/releases.rst) compares the releases.

The machine's `signoff` command is the project's sign-off. It passes on release 1.4 in both modes at
ss, tt and ff, together with DRC, LVS, equivalence, gate-level simulation, coverage and the mutant
bars. The targets that the command does not measure are checked by the project's scripts, and a miss
among them stands in signoff/pending under a key without a colon. No row starts with `tool:`, which
would mark a fault of the command. On `eco-33` every project script passes but the clock tree script
at ss, so the design is not signed off against every target of the specification:

| Open item of release 1.4 | Figure | Limit | Run |
|---|---|---|---|
| core_clk insertion at ss (`clock_tree_core_clk`) | 3.700 ns, skew 0.515 ns | 3.5 / 0.6 ns | eco-33 |
| mutant 97 (`DECODED_BITS` bit 17) | survives | within the bar (95% of 20) | signoff-10 |

Six attempts at the core_clk tree are recorded in the [core_clk trunk](runs/clock_trunk.rst) and
release 1.4 records. At ss each clkbuf_16 stage costs 0.4 to 0.7 ns with this tree's loads, and the
latest registers sit seven or eight stages from the port. Mutant 97 needs 23 million core cycles to
reach the counter's bit 17, and the `bits` run of `make bench-long` kills it
([surviving mutants](runs/mutants.rst)).

### Release 1.5: workload power

Release 1.5 must bring the bench's workload run from release 1.4's 119.57 mW, as the sign-off's
power check measures it, to at most 100 mW. Release 1.4 was built again in a clean checkout on this
machine for that figure (`clean-6`, power run `power-1`): the clock network draws 31.0 mW, the flops
34.6 mW, combinational logic 7.9 mW and the SRAMs 46.0 mW, of which 14.5 mW is their clk0 pins. The
gated RTL first had 104 more clock gates (one at each SRAM's clk0 and read data, one for each
correlator's dump registers, two in each tracking channel and 18 in the other units), which the
estimate made on release 1.4's RTL before the change (`make power-estimate`) put at 32.3 mW against
the 19.6 mW needed. A trial route of that RTL by the flow alone, without either ECO (`route-11`),
drew 73.02 mW in the sign-off's power check (`power-2`).

Its core_clk tree missed release 1.4's: at the tree stage at ss, release 1.4's RTL reads
3.802 / 0.518 ns through the same scripts, and the gated RTL 4.094 / 0.826 ns at best. Read sink by
sink, the gates that set the tree's balance target were the tracking channels' word and dump gates,
the loop filter's and the add-compare-select unit's, and the correlator dump gates on their group
trees' roots. The first four kinds were taken back (5.51 mW of the estimate) and the correlator dump
gates became one a group beside the group gate, so the RTL at commit e8298fc has 42 gates, 34 of
them new, estimated at 26.9 mW. Every bench run passes on it, the mutants check catches 30 of 30 and
19 of 20 (survivor 98, a gap of the locked bench, in signoff/pending), and coverage is 99.33% of lines
and 98.94% of branches. The register bank's gate on axi_clk now moves up the tree that the tree builder hangs it on
(19ab10d), which brought axi_clk's mean within 0.1 ns of core_clk's. The antenna repair after global
routing now keeps the SRAM pin-edge blockages and leaves its overflow to the detailed router, which
cleared the global-routing stop.

At 19ab10d, `make signoff` ran in the working checkout from the route onwards (`signoff-11`), and
at c0910e1 in a clean checkout with an empty build folder (`clean-7`: `route-15`, the two ECOs
`eco-38` and `eco-39`, the views and `signoff-12`), with the same figures. Both failed on func setup
at ss (-0.570 ns at `u_power/pair_pipe[5]`'s scan input, 4 endpoints), on one undriven delay cell
(`hold9834`) and on the committed views and recorded figures, which were release 1.4's. The second
ECO now sizes the delay cells on the scan input paths again in shift mode after its shift session and
keeps them from the func session's repair (flow/eco2_scan_in.tcl). Its run on `eco-38` (`eco-40`)
ended with func setup at ss +0.176 ns at the registers (0.000 ns at a lockup latch) and shift hold
at ff +0.065 ns, and the sign-off run on it (`signoff-13`) failed on the committed views alone. The
views and runs/signoff.csv now come from `eco-40`. `signoff-14`, `make signoff` at the commit that
holds them, reusing `clean-7`'s flow and closure ECO (their input digests are unchanged), ended in
`SIGNOFF PASS columbine_dcr: 31 passed; not applicable: frozen, levels, faults`, with structure,
slack, rebuilt and record among the passes; `make signoff` itself exits with an error for the two
project scripts below. The workload draws 81.85 mW, within the goal. The clock tree script reads
core_clk at 4.031 ns with 1.031 ns of skew at ss, and one distribution net stays on met2; both are
listed in signoff/pending. Release 1.5 is not released, so release 1.4 stays the hand-off. It is
built by `make signoff` at its commit 10da743 (tag v1.4). The [power record](runs/power_release_1_5.rst)
and the [release 1.5 clock tree](runs/clock_tree_release_1_5.rst) give the breakdowns, the estimate,
the gates, the trials and what was not checked.

| Open item of release 1.5 | Figure | Limit | Run |
|---|---|---|---|
| core_clk insertion and skew at ss (`clock_tree_core_clk`) | 4.031 ns, skew 1.031 ns | 3.5 / 0.6 ns, and no worse than release 1.4 (3.700 / 0.515 ns) | signoff-14 |
| core_clk distribution on met3 and met4 (`clock_layers_core_clk`) | 1 of 113 nets over (`core_clk_branch_0_13_clk`, 194 um) | 0 | signoff-14 |
| mutant 98 (signoff/pending) | survives | within the bar (70% of 20) | make test |
| `make signoff` from an empty build folder at the present commit, release run | `clean-8` rebuilt `eco-40` byte for byte, its sign-off run stopped unfinished; no release run | SIGNOFF PASS | clean-8 |

The history of each release and the narrative of the clock attempts are in
[Releases](runs/releases.rst).

## Building and signing off

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME`, the sky130A kit at `$PDK_ROOT`, Verilator, Icarus Verilog, Yosys, OpenROAD, KLayout and
Python 3 with NumPy. CI installs make, Tcl, Python 3 and NumPy from Debian (`apt-get`) and runs the
model on that Python. The EDA tools come with the machine image, and CI stops if one is missing.

| Command | What it does |
|---|---|
| `make test` | the test command, `signoff run signoff/columbine_dcr.toml --only lock,design,bench,mutants,coverage` |
| `make signoff` | builds release 1.5 from a clean checkout: synthesis of the gated RTL and the flow (variant `power`), the closure ECO (`power_eco`) and the second ECO (`power_eco2`) on its result, the hand-off views, the whole sign-off (`-j 12`) on signoff/columbine_dcr_power.toml, which adds the 100 mW power goal, and then the project's scripts. At commit 10da743 (tag v1.4) it builds and signs off release 1.4 |
| `make views` | writes the hand-off views from the final database: GDS, LEF, Liberty at both corners, netlists with and without supply pins, SPEF at both corners and a standalone SDC for each mode and corner |
| `make views-commit` | copies the LEF and Liberty files to views/ |
| `make bench-long` | the bench's long run `test=bits`, which decodes past 131,072 bits in about 4 minutes and stays out of CI and sign-off |
| `make power-duty-base`, `make power-estimate` | the workload duties of the gated registers' load conditions on release 1.4's RTL, and the costed estimate of each clock gate from them and the tt Liberty |
| `make power-duty` | the workload's open edges of every clock gate in the present RTL |
| `make flow-images-final`, `make flow-images-units`, `make flow-images-clock`, `make flow-images-channel`, `make flow-images-gates` | the routed layout, the placement by unit, the core_clk distribution, the channel between u_pmap1 and u_msgq before and after release 1.4's ECO, and the clock gates by kind |

The project's scripts in `make signoff` are the scan shift simulation (`make scan-sim`), the
four-state reset check (`make xcheck`), the floorplan check (`make check-floorplan`), the distribution
layer check (`make clock-layers`), the SRAM pin script (`make sram-pins`), the lane skew and clock tree scripts at ss and ff on the hand-off
SPEF of each corner (`make lane-skew`, `make clock-tree`), the Liberty check (`make liberty-check`) and
the utilization script (`make utilization`). The sign-off run's rebuilt check compares the views with
those committed under views/. In `clean-5` the flow took 55 min (4 threads a stage, 12 for
global and detailed routing), the closure ECO 30 minutes, release 1.4's ECO 28 minutes, the views
3 minutes and the sign-off run with the scripts 31 minutes, with trials sharing the machine for the
first 85 minutes.

Some variables change what `make signoff` builds. `FLOW_VARIANT`, `ECO_VARIANT` and `ECO2_VARIANT`
name other variants for the flow, the closure ECO and the second ECO, which sign-off reads with
`-D variant`. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. `signoff run
signoff/columbine_dcr.toml` signs off the closure ECO's variant, and `-D variant=power` the flow's
routed database without either ECO.

CI (.ci/run) runs on every landing. It starts `make test`, the model's self-checks
(`make model-test`), the symbol-edge unit test (`make unit-symbols`) and the four-state reset check
(`make xcheck`) beside the flow through global placement. Then `signoff run --early` on the placed
database runs beside the flow checks (`make ci-flow`, `make ci-flow-fails`) and the floorplan check
(`make check-floorplan`, `make check-floorplan-fails`). Each step keeps a log of its own. CI took 749 s on
this machine with other runs beside it, and 385 s on a clean clone of 817a0dd beside the sign-off run.

The committed views are the LEF and the Liberty models at ss_100C_1v60 and ff_n40C_1v95 of `eco-40`, the layout that `make signoff` builds (release 1.5, not released). Release 1.4's views, of `eco-33`, are those at tag v1.4, and the integration notes describe the released layouts, not `eco-40`. The [integration notes](doc/integration.rst) give the clock arrivals,
port budgets, resets, scan chains, supplies and keep-out, and runs/lane_skew_ss.rpt and
runs/lane_skew_ff.rpt give the lane skew of `clean-2`.
