# Columbine-DCR

Columbine-DCR is the QZSS L1S disaster-report wake decoder of a handheld GNSS receiver. It captures
3-bit zero-IF I/Q samples from the RF front end, acquires a satellite from a 2 ms snapshot with a bank
of 64 code-phase correlators, tracks up to four satellites, decodes the K=7 rate 1/2 convolutional
code, frames the 250-bit L1S messages with CRC-24Q, queues DC Reports (types 43 and 44) and raises
`wake_irq` when a report names a subscribed region. The host reaches its registers through an
AXI4-Lite slave.

The block is one flat design, `columbine_dcr`, in sky130hd at 78 MHz. It contains seven SRAM macros
and has four clocks (core_clk, axi_clk, fe_clk, scan_clk) and two modes (func, shift).

<img src="runs/route.png" width="560" alt="Routed layout of columbine_dcr">

The picture is the routed layout of run `eco-10`, made by the clean-checkout `make signoff` of run
`clean-1`. Release 1.3 hands off the same layout, rebuilt byte for byte as `eco-12`. It shows the seven
SRAMs, the keep-out at the northwest corner and the signal and clock wires on met1 to met4.

## Targets and results

Each figure names the run that made it, and the [runs table](runs/runs.rst) lists the runs. Most
figures come from run `clean-3`, a `make signoff` from an empty build folder whose flow ran at 627e3dc
and whose ECO (`eco-19`), views, sign-off run (`signoff-7`) and scripts ran at 532377f. `eco-19` is the
layout of `eco-12` byte for byte. Timing that touches an SRAM rests on the kit's typical-only SRAM
views with a 10% derate, so those paths are estimates, as are power and IR drop, which count each SRAM
at 2.5 mA. Clock and lane figures are late arrivals with the SDC's 5% derate, read by the project's
scripts on the hand-off SPEF of each corner (kit via resistances).

| Target | Limit | Measured | Run |
|---|---|---|---|
| placed cells (taps aside) | about 37,000 (the requirements' estimate); 63,573 in the corrected plan | 63,109 (55,494 synthesized) | signoff-7 |
| starting utilization | 46% | 45.97% at the floorplan; 46.9% after the ECO, on the 2977 x 1932 um die | clean-3, signoff-7 |
| setup, func, ss / tt / ff | 0 | 0.000 / 0.000 / 0.000 ns at a lockup latch; registers and SRAMs +0.162 / +1.345 / +1.731 ns | signoff-7; registers from eco-19's ECO report |
| hold, func, ss / tt / ff | 0 | +0.409 / +0.114 / +0.077 ns | signoff-7 |
| setup, shift, ss / tt / ff | 0 | 0.000 / 0.000 / 0.000 ns at a lockup latch; registers +6.325 / +7.943 / +8.551 ns | signoff-7; registers from eco-19's ECO report |
| hold, shift, ss / tt / ff | 0 | +0.272 / +0.114 / +0.059 ns | signoff-7 |
| slew and capacitance | Liberty's and the SDC's | no pin over at any corner in either mode; the listed SRAM pins held to the SDC's 1.5 ns | signoff-7 |
| SRAM address and mask transition, ss | 0.06 ns (the plan's, run-time view) | up to 0.0673 ns; 52 of 90 pins over (missed) | eco-19 |
| clock-pin slew | 150 ps at tt | 131.2 ps at registers; three SRAM clock pins 152 to 165 ps, which sign-off does not hold | signoff-7, eco-19 |
| port registers from the clock's mean, ss | 0.5 ns (core_clk), 0.77 ns (axi_clk) | 0.264 / 0.171 ns | signoff-7 |
| FE lane skew, ss / ff | within 1.0 ns | -0.287 to +0.443 / -0.069 to +0.107 ns | clean-3 |
| spread between lanes, ss / ff | 0.3 ns | 0.010 / 0.003 ns | clean-3 |
| core_clk insertion, ss / ff | 3.5 ns | 3.987 (missed) / 1.452 ns | clean-3 |
| core_clk skew, ss / ff | 0.6 ns | 0.802 (missed) / 0.267 ns; STA's worst register pair 1.319 / 0.700 ns, for information | clean-3 |
| core_clk distribution on met3 and met4 | no wire on li1, met1 or met2 beyond 15 um a pin (the plan's) | 8 of 94 nets over, up to 1,001 um (missed) | eco-12, and eco-20 in clean-4 |
| fe_clk insertion, ss / ff | 3.0 ns | 2.654 / 0.975 ns | clean-3 |
| axi_clk mean less core_clk mean, ss / ff | within 0.1 ns | -0.002 / -0.004 ns | clean-3 |
| static IR drop | 3% | 0.081% (1.453 mV), fed over every met5 pin shape, at 119.4 mW | signoff-7 |
| DRC | 0 | 0 (the kit's KLayout deck, SRAMs as black boxes, density not checked) | signoff-7 |
| LVS | clean | clean, 11 of 11 items (SRAMs as the kit's black boxes) | signoff-7 |
| router violations, antennas | 0 | 0, 0 | eco-19, signoff-7 |
| pass length | at most 4,180 cycles | 4,112 cycles | bench `test=workload` |
| bench on the RTL and on both netlists | every run passes | 16 of 16 items; gatesim 20 of 20 | signoff-7 |
| final netlist against the RTL | proved or matched | 6 of 6 items | signoff-7 |
| mutants | 85% of 30 and 70% of 20 | 97% and 95% (29 of 30 and 19 of 20) | signoff-7 |
| coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches | signoff-7 |
| Liberty against the block, ss / ff | within a few ps (the check's 5 ps) | PASS at both corners, 61 figures each, 0.4 ps at most at ss and 0.3 ps at ff | clean-3 |

A setup figure of 0.000 ns is at the D pin of a lockup latch, where the latch borrows time. The
register figures beside it are the worst setup checks on registers and SRAMs, taken from the ECO's
final report on its extraction of `eco-19`.

## Status

Release 1.3 is the hand-off. Its layout is `eco-12`, the scripted ECO on the routed database of run
`route-5`, both built by the clean-checkout run `clean-2`. The release run `release-4`, made at commit
7991857 and recorded in a20495a, ended in
`SIGNOFF PASS columbine_dcr: 31 passed; not applicable: frozen, levels, faults`. `git tag` lists no
tags in this repository, and the release is identified by that commit. The figures above were measured
on the same layout, rebuilt byte for byte by `clean-3`. A later rebuild from an empty build folder,
`clean-4` at caa9e37 on a new machine, also gave SIGNOFF PASS (`signoff-8`, 30 passed, rebuilt among
them, lock not applicable without a lock folder beside the clone), and its scripts gave the same
results. The RTL is frozen at 7645c4c, and each of the two changes since then had the rtl check's
report as its reason.

The machine's `signoff` command is the project's sign-off. It passes on release 1.3 in both modes at
ss, tt and ff, together with DRC, LVS, equivalence, gate-level simulation, coverage and the mutant
bars. The targets that the command does not measure are checked by the project's scripts, and a miss
among them stands in signoff/pending under a key without a colon, which the command leaves to the
project. signoff/pending holds one such row, `clock_tree_core_clk`. No row starts with `tool:`, which
would mark a fault of the command and name the check of the project that stands in for it.
The scan shift simulation, the four-state reset check, the floorplan check (0 of 120 port registers
beyond 50 um), the utilization script, the lane skew script at ss and ff, the Liberty check and the
clock tree script at ff all pass.

The design is not signed off against every target of the specification while core_clk at ss is open.
Five attempts at the core_clk tree are recorded in the [core_clk trunk](runs/clock_trunk.rst) record.
The cause given with the pending row is that at ss each clkbuf_16 stage costs 0.4 to 0.7 ns with this
tree's loads, and the latest registers sit seven or eight stages from the port. The structures with
fewer or lighter stages were estimated at 4.2 to 4.7 ns, and no structure estimated with its wire comes
within 1 ns of the tree stage's target in the present floorplan. The target therefore stays listed with
its best figure and cause, and the hand-off goes on from release 1.3's routed database. At ff the
target is met. `make signoff` exits with status 2 because the clock tree script at ss and the distribution
layer check both fail. The layer check's miss has no row in signoff/pending.

| Open item | Figure | Limit | Run | ECO release 1.4 |
|---|---|---|---|---|
| core_clk insertion and skew at ss | 3.987 / 0.802 ns (pending row) | 3.5 / 0.6 ns | clean-3, clean-4 | stays pending |
| core_clk distribution layers (`make clock-layers`) | 8 of 94 nets on li1 to met2, up to 1,001 um | 15 um a pin | eco-12, eco-20 | to be addressed |
| SRAM address and mask transition at ss | 52 of 90 pins over, up to 0.0673 ns | 0.06 ns | eco-19, eco-20 | to be addressed |
| SRAM clock-pin slew at tt | three pins at 152 to 165 ps | 150 ps | eco-19, eco-20 | to be addressed |
| mutants that survive the sign-off mutants check | 9 and 97 | 85% of 30 and 70% of 20 (met) | signoff-7 | to be addressed |
| bench runs together | 56.5 s of processor time | 40 s (the sign-off command's note) | mutants record | to be addressed |

Release 1.4 is to be a scripted ECO on release 1.3's routed database, with any RTL or test change as
a patch. The two SRAM pin items are repairs on extracted wires of the kind that the ECO already makes.
Run `eco-11` showed the trade-off for the clock pins, since a clkbuf_8 beside each of the three pins
brought them under 150 ps but made core_clk at ss later. The layer rule concerns eight routed
distribution nets, which an ECO can route again. The reroute of `eco-18` brought back the same wires,
because the router lowers a clock net's layers where met3 and met4 have no free track in the channel,
as the fifth attempt found. The mutants and the bench's time call for test changes. Mutant 97 is
killed at present only by the long `bits` run, and mutant 9 survives with the reason given in the
[surviving mutants](runs/mutants.rst) record. core_clk's insertion and skew at ss are not expected to
close in an ECO. The fourth attempt was itself an ECO on the routed wires and missed, and the clock
record concludes that closing the target needs a new clock distribution and layout. Nothing of
release 1.4 has been run, and no result is claimed for it.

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
| `make signoff` | rebuilds every stage from a clean checkout, runs the scripted ECO on the routed database (`make eco`), builds the hand-off views, runs the whole sign-off (`-j 12`) on the ECO's variant and then the project's scripts |
| `make views` | writes the hand-off views from the final database: GDS, LEF, Liberty at both corners, netlists with and without supply pins, SPEF at both corners and a standalone SDC for each mode and corner |
| `make views-commit` | copies the LEF and Liberty files to views/ |
| `make bench-long` | the bench's long run `test=bits`, which decodes past 131,072 bits in about 4 minutes and stays out of CI and sign-off |
| `make flow-images-final`, `make flow-images-units`, `make flow-images-clock` | the routed layout, the placement by unit and the core_clk distribution |

The project's scripts in `make signoff` are the scan shift simulation (`make scan-sim`), the
four-state reset check (`make xcheck`), the floorplan check (`make check-floorplan`), the distribution
layer check (`make clock-layers`), the lane skew and clock tree scripts at ss and ff on the hand-off
SPEF of each corner (`make lane-skew`, `make clock-tree`), the Liberty check (`make liberty-check`) and
the utilization script (`make utilization`). The sign-off run's rebuilt check compares the views with
those committed under views/. In `clean-2`, alone on its machine, the flow took 1 h 51 min (4 threads a
stage, 12 for global and detailed routing), the ECO 52 minutes and the sign-off run 57 minutes.

Some variables change what `make signoff` builds. `ECO_VARIANT` names another variant for the ECO and
for sign-off, and `ECO_INPUT` names another routed database for the ECO. `ECO_SKEW=1` adds the core_clk
rework of the fourth attempt to the ECO, and release 1.3 is built without it.
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv. `signoff run signoff/columbine_dcr.toml -D
variant=base` signs off the flow's routed database without the ECO.

CI (.ci/run) runs on every landing. It starts `make test`, the model's self-checks
(`make model-test`), the symbol-edge unit test (`make unit-symbols`) and the four-state reset check
(`make xcheck`) beside the flow through global placement. Then `signoff run --early` on the placed
database runs beside the flow checks (`make ci-flow`, `make ci-flow-fails`) and the floorplan check
(`make check-floorplan`, `make check-floorplan-fails`). Each step keeps a log of its own. CI took 749 s on
this machine with other runs beside it.

The committed views are the LEF and the Liberty models at ss_100C_1v60 and ff_n40C_1v95 of `eco-10`,
which equal those of `eco-12`. The [integration notes](doc/integration.rst) give the clock arrivals,
port budgets, resets, scan chains, supplies and keep-out, and runs/lane_skew_ss.rpt and
runs/lane_skew_ff.rpt give the lane skew of `clean-2`.
