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

Each figure names the run that made it, and the [runs table](runs/runs.rst) lists the runs. Release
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

Release 1.4 is the hand-off. Its layout is `eco-33`, a scripted ECO (`make eco2`) on release 1.3's
final database, which make rebuilds from the frozen design. It moves the eight core_clk branches
that the router had lowered onto met2 back to met3 and met4 (the last of them with met2 closed
beside it by temporary obstructions in a session of its own), balances them again at their roots,
gives two SRAM clock pins leaves of their own, puts an inverter pair beside each of the 90 SRAM
address and mask pins and repairs hold to 0.08 ns. It was built by `make signoff` in a clean checkout
with an empty build folder (`clean-5`), where the flow and the closure ECO came out byte for byte
equal to the earlier rebuild of release 1.3. The sign-off run `signoff-10` on the ECO's configuration
ended in `SIGNOFF PASS columbine_dcr: 32 passed; not applicable: levels, faults`, the lock and the
frozen comparison with release 1.3 among the passes, and `make frozen-fails` showed that comparison
failing on a moved register. Its release run `release-6` at 527499c, with the committed views, ended
in `SIGNOFF PASS columbine_dcr: 32 passed; not applicable: levels, faults`. The [release 1.4 record](runs/eco_release_1_4.rst) gives the trials, the before
and after figures and what was not done. The first layout of release 1.4, `eco-27` (release run
`release-5` at 817a0dd), and release 1.3 (`eco-12`, `release-4` at 7991857) stay recorded in
[Releases](runs/releases.rst). The commit that records release 1.4 carries the tag v1.4; the earlier
releases have no tags in this checkout and are identified by their commits.

The machine's `signoff` command is the project's sign-off. It passes on release 1.4 in both modes at
ss, tt and ff, together with DRC, LVS, equivalence, gate-level simulation, coverage and the mutant
bars. The targets that the command does not measure are checked by the project's scripts, and a miss
among them stands in signoff/pending under a key without a colon, which the command leaves to the
project. No row starts with `tool:`, which would mark a fault of the command and name the check of
the project that stands in for it. On `eco-33` the scan shift simulation, the four-state reset check,
the floorplan check (0 of 120 port registers beyond 50 um), the distribution layer check, the SRAM
pin script, the utilization script, the lane skew script at ss and ff, the Liberty check and the
clock tree script at ff pass.

The design is not signed off against every target of the specification. The clock tree script fails
at ss on release 1.4, with a row in signoff/pending, so `make signoff` exits with an error:

| Open item | Release 1.4 | Release 1.3 | Limit | Run |
|---|---|---|---|---|
| core_clk insertion at ss (`clock_tree_core_clk`) | 3.700 ns, skew 0.515 ns | 3.987 ns, skew 0.802 ns | 3.5 / 0.6 ns | eco-33 |
| mutant 97 (`DECODED_BITS` bit 17) | survives | survives | within the bar (95% of 20) | signoff-10 |

Six attempts at the core_clk tree are recorded, five in the [core_clk trunk](runs/clock_trunk.rst)
record and the sixth in the release 1.4 record. The cause given with the pending row is that at ss
each clkbuf_16 stage costs 0.4 to 0.7 ns with this tree's loads and the latest registers sit seven or
eight stages from the port. The fourth attempt's rework on top of the ECO's first layout (`eco-28`)
read 3.576 ns, but it broke setup at ss by 0.467 ns and left axi_clk's mean 0.111 ns early, so it was
not kept. Mutant 97 needs 23 million core cycles to reach the counter's bit 17, over twice the
bench's 40 s, and the `bits` run of `make bench-long` kills it. The bench runs take 18.0 s of
processor time in the sign-off check, against 29.7 s before the `select` run's reset sweep was
thinned ([surviving mutants](runs/mutants.rst)).

Against release 1.3, three sign-off figures are worse by 8 ps at most: func hold at ss (+0.408
against +0.409 ns), the core_clk port registers' spread at ss (0.272 against 0.264 ns) and the
registers' clock-pin slew (131.3 against 131.2 ps). Shift register setup at ss, from the ECO's
report, is 0.210 ns lower (+6.115 against +6.325 ns), because the shift-mode port budget follows
scan_clk's mean arrival, which the rerouted and balanced branches moved. Every other figure is equal
or better; the record gives each cause that was read.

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

The committed views are the LEF and the Liberty models at ss_100C_1v60 and ff_n40C_1v95 of `eco-33`. The [integration notes](doc/integration.rst) give the clock arrivals,
port budgets, resets, scan chains, supplies and keep-out, and runs/lane_skew_ss.rpt and
runs/lane_skew_ff.rpt give the lane skew of `clean-2`.
