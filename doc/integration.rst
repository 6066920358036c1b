Columbine-DCR integration notes
===============================

Columbine-DCR is delivered as a hard block, ``columbine_dcr``, in sky130hd with seven SRAM macros.
Chip integration receives its GDS, a LEF abstract, Liberty models at the slow and fast corners, the
netlist with and without supply pins, parasitics at both corners and the constraints of each mode at
each corner. This note gives what the chip must provide around the block and the figures it was built
against. What is seen at the pins and in the registers is specified in the interface document
(Columbine-DCR interface).

Every figure below is named with the run that gave it. The final runs are those of ``clean-1``, the
clean-checkout ``make signoff`` (runs/clean.rst): ``route-4``, the flow's layout, ``eco-10``, the
scripted ECO on its routed database, and ``signoff-4``, the complete sign-off of ``eco-10``. The
second clean-checkout ``make signoff``, ``clean-2``, rebuilt that layout byte for byte as ``eco-12``
and signed it off in ``signoff-6`` with the same figures, so every figure named with ``eco-10`` or
``signoff-4`` holds for the hand-off layout of release 1.3 as it stands. Some
figures below still come from the earlier layouts ``route-3`` and ``eco-9`` (signed off in
``signoff-3``), and are named so.
Figures that have not been measured again come from the previous routed database, ``route-2``, or
from ``signoff-1``, the complete sign-off on ``route-2``.

Release 1.4
-----------

Release 1.4 (``eco-33``, runs/eco_release_1_4.rst) is an ECO on release 1.3's layout that keeps its
ports, pins, pin order, outline, logic and placement, which the sign-off run ``signoff-10`` compared
with release 1.3's database. The pin-side figures below therefore hold for release 1.4, and the
committed LEF is unchanged. Its clock arrivals differ, and the chip should balance its registers to
these. They are read by the clock tree script on the hand-off SPEF of ``eco-33`` at each corner, as
the table of release 1.3 below was read.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Least
     - Greatest
     - Mean
   * - ``core_clk``
     - ss_100C_1v60
     - 3.185 ns
     - 3.700 ns
     - 3.471 ns
   * - ``core_clk``
     - ff_n40C_1v95
     - 1.185 ns
     - 1.377 ns
     - 1.282 ns
   * - ``axi_clk``
     - ss_100C_1v60
     - 3.263 ns
     - 3.599 ns
     - 3.460 ns
   * - ``axi_clk``
     - ff_n40C_1v95
     - 1.204 ns
     - 1.327 ns
     - 1.276 ns
   * - ``fe_clk``
     - ss_100C_1v60
     - 0.907 ns
     - 2.654 ns
     - 2.041 ns
   * - ``fe_clk``
     - ff_n40C_1v95
     - 0.316 ns
     - 0.975 ns
     - 0.754 ns

The rest of this note gives release 1.3's figures, named with their runs.

Outline and pins
----------------

The outline is 2,977.12 by 1,932 um with its origin at the southwest corner, and the core is
19.78 to 2,957.34 um east and 19.04 to 1,912.16 um north. The 300 by 300 um keep-out for the RF
synthesizer PLL is the northwest corner of the outline, from (0, 1,632) to (300, 1,932) um. The
block places no cell, no signal or clock wire on met1 to met5 and no supply strap in it. In the GDS
of ``route-3`` the keep-out holds only the outline boundary and a placement-blockage marker on layer
14/0, which no mask uses.

``FE_CLK`` and ``FE_D[2:0]`` are on the west edge just south of the keep-out, so that the forwarded
clock and data of the front end arrive with little routing. The AXI4-Lite pins and ``wake_irq`` are
on the east edge above ``u_region``. The clocks, resets, ``test_mode``, ``scan_en`` and the scan pins
are on the south edge, with ``core_clk`` and ``axi_clk`` in the channel nearest the middle and
``fe_rst_n`` westernmost. The LEF abstract gives every pin position.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Source
     - Relation
   * - ``core_clk``
     - ``core_clk``
     - chip PLL, 78 MHz (12.820 ns)
     - the block's main clock
   * - ``axi_clk``
     - ``axi_clk``
     - the chip's divide-by-two of ``core_clk`` (25.640 ns)
     - rising edges aligned with those of ``core_clk`` at the pins, timed with it both ways
   * - ``fe_clk``
     - ``FE_CLK``
     - forwarded by the RF front end's ADC, 32.736 MHz (30.547 ns)
     - asynchronous to the others
   * - ``scan_clk``
     - ``scan_clk``
     - tester, 25 MHz (40.0 ns)
     - scan shift only

The chip must deliver ``axi_clk`` with its rising edges aligned to those of ``core_clk`` at the
block's pins. The block's constraints allow 0.8 ns of setup and 0.05 ns of hold uncertainty between
the two, and any misalignment at the pins comes out of that. Each functional clock passes a clock
mux at its root that selects ``scan_clk`` when ``test_mode`` is 1.

Clock arrivals
~~~~~~~~~~~~~~

Registers on the chip side of a port should be clocked near the block's mean arrival of the same
clock, since the port budgets below count from it. The table gives the arrival of each clock at its
sinks, from the clock pin to every register, latch and SRAM clock pin. The figures are late arrivals
with the constraints' 5% derate, from the project's clock tree script (scripts/clock_tree.tcl) on the
routed database of ``eco-10`` (the ECO of ``clean-1``) and the flow's extracted parasitics
(OpenRCX with the kit's maximum rules, read at both corners).

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Least
     - Greatest
     - Mean
     - Run
   * - ``core_clk``
     - 9,853
     - ss_100C_1v60
     - 3.088 ns
     - 3.712 ns
     - 3.387 ns
     - ``eco-10``
   * - ``core_clk``
     - 9,853
     - ff_n40C_1v95
     - 1.222 ns
     - 1.570 ns
     - 1.323 ns
     - ``eco-10``
   * - ``axi_clk``
     - 592
     - ss_100C_1v60
     - 3.204 ns
     - 3.533 ns
     - 3.399 ns
     - ``eco-10``
   * - ``axi_clk``
     - 592
     - ff_n40C_1v95
     - 1.269 ns
     - 1.410 ns
     - 1.351 ns
     - ``eco-10``
   * - ``fe_clk``
     - 77
     - ss_100C_1v60
     - 0.900 ns
     - 2.570 ns
     - 1.985 ns
     - ``eco-10``
   * - ``fe_clk``
     - 77
     - ff_n40C_1v95
     - 0.317 ns
     - 0.999 ns
     - 0.767 ns
     - ``eco-10``

The ``core_clk`` insertion of 3.712 ns and skew of 0.624 ns at ss exceed the specification's 3.5 ns
and 0.6 ns, and the miss is listed as open in signoff/pending; ``eco-9`` had 4.080 and 1.049 ns. At
ff they are 1.570 ns and 0.349 ns. The ``axi_clk`` mean lies 0.012 ns after the ``core_clk`` mean at
ss and 0.028 ns at ff. The least ``fe_clk`` arrival is at a capture flop (``u_fe_capture/rise_i[1]``),
because the six capture flops are clocked from their own buffer after the clock mux, outside tree
balancing. The greatest is at the lockup latch ``scan_lockup_3_3``.

The FE lane skew is the data arrival minus the ``fe_clk`` arrival at each lane's capture flop, late
data against early clock and early data against late clock, from the project's lane skew script
(scripts/lane_skew.tcl) on ``eco-10`` with the hand-off SPEF of each corner, extracted with the kit's
via resistances (runs/lane_skew_ss.rpt and runs/lane_skew_ff.rpt). On each edge the three lanes lie
within 0.010 ns of each other at ss and 0.003 ns at ff; on the flow's SPEF, as ``make signoff`` runs
the script, within 0.006 and 0.001 ns.

.. list-table::
   :header-rows: 1

   * - Edge
     - Corner
     - Least
     - Greatest
     - Run
   * - rising (``rise_i``)
     - ss_100C_1v60
     - -0.003 ns
     - +0.443 ns
     - ``eco-10``
   * - falling (``fall_q``)
     - ss_100C_1v60
     - -0.287 ns
     - +0.185 ns
     - ``eco-10``
   * - rising (``rise_i``)
     - ff_n40C_1v95
     - -0.009 ns
     - +0.107 ns
     - ``eco-10``
   * - falling (``fall_q``)
     - ff_n40C_1v95
     - -0.069 ns
     - +0.053 ns
     - ``eco-10``

Port budgets
------------

An input delay is the time that the chip may take outside the block after the clock edge, and an
output delay is the time that the chip needs outside the block before the next edge. Except on
``FE_D``, the edge is the clock's arrival at the register nearest its mean arrival (the
``at_mean_arrival`` reference of the constraints), not the edge at the clock pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Max
     - Min
     - Counted from
   * - ``FE_D[2:0]``, inputs
     - func
     - ``fe_clk``, rising and falling edges
     - 12.274 ns
     - 3.0 ns
     - the ``FE_CLK`` edge at the pin
   * - ``s_axi_*`` inputs
     - func
     - ``axi_clk``
     - 11.5 ns
     - 0.0 ns
     - ``axi_clk`` mean arrival
   * - ``s_axi_*`` outputs
     - func
     - ``axi_clk``
     - 11.5 ns
     - 0.0 ns
     - ``axi_clk`` mean arrival
   * - ``wake_irq``, output
     - func
     - ``core_clk``
     - 5.1 ns
     - 0.0 ns
     - ``core_clk`` mean arrival
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - func
     - ``core_clk``
     - 10.0 ns
     - 0.0 ns
     - ``core_clk`` mean arrival
   * - every port except the clocks, ``test_mode``, ``scan_en`` and the resets
     - shift
     - ``scan_clk``
     - 10.0 ns
     - 0.0 ns
     - ``scan_clk`` mean arrival
   * - ``core_rst_n``, ``axi_rst_n``, ``fe_rst_n``
     - func
     - none
     - 10.0 ns inside the block
     - no hold check
     - the pin, clock latency ignored

The ``FE_D`` maximum is half the ``fe_clk`` period less the 3.0 ns of stable data that the front end
guarantees after each edge, rounded up (15.274 - 3.0 ns), on both edges. The chip should route
``FE_CLK`` and the three ``FE_D`` lanes with matched delays, so that the window of 3.0 ns before and
after every edge holds at the block's pins. The scan ports keep the shift budget against ``core_clk``
in functional mode, since the first and last flop of each chain are functional ``core_clk`` flops.
In scan shift every functional port is timed as well, because the scan flops keep their D checks
while ``scan_en`` is 1.

Inputs are driven by a sky130_fd_sc_hd__buf_4 and outputs load 10 fF in both modes. Uncertainty is
0.4 ns (``core_clk``), 0.8 ns (``axi_clk`` and between the two), 0.6 ns (``fe_clk``) and 0.4 ns
(``scan_clk``) for setup, and 0.05 ns for hold. Cell and wire delays take a 5% derate, and the SRAMs'
own delays 10%. ``test_mode`` and ``scan_en`` are held at 0 in functional mode and at 1 in shift mode,
and the resets at 1 in shift mode.

Resets
------

Each clock domain has its own active-low reset, and the three may be asserted and released in any
order. ``core_rst_n`` and ``axi_rst_n`` pass two plain flops in their own clock, on assertion as on
release, so they act only while their clock runs. ``fe_rst_n`` asserts the front end at once and
releases it after two ``FE_CLK`` rising edges, but the FIFO's read side takes it through two plain
``core_clk`` flops. A pulse shorter than one ``core_clk`` cycle can therefore reset the FIFO's write
pointer without its read pointer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Clocks that must run meanwhile
   * - ``core_rst_n``
     - four ``axi_clk`` cycles (102.6 ns)
     - ``core_clk`` and ``axi_clk``
   * - ``axi_rst_n``
     - four ``axi_clk`` cycles (102.6 ns)
     - ``core_clk`` and ``axi_clk``
   * - ``fe_rst_n``
     - two ``core_clk`` cycles (25.6 ns)
     - ``core_clk``, while ``FE_CLK`` may be stopped

The chip's reset controller can hold all three for the same four ``axi_clk`` cycles. The bus slave
takes no transfer while the bus or core logic is in reset, and the interface document (Clocks and
resets) gives the cycles from each reset's release to the first accepted transfer. The reset inputs
are timed only by the 10.0 ns bound on their buffered routes to the synchronizers.

Scan
----

Every flop is a scan flop, in eight chains from ``scan_in[n]`` to ``scan_out[n]``, each of which
starts and ends on an ungated ``core_clk`` flop next to its pin. Shift runs with ``test_mode`` and
``scan_en`` at 1, the three resets held at 1 and ``scan_clk`` at 25 MHz. In functional use
``test_mode`` and ``scan_en`` must be tied to 0. Only shift is constrained and signed off, so capture
timing is not covered by the views.

The chains below are those of ``route-3`` (the flow's scan chain table and flow/scan.tcl), and
the ECO (``eco-9``) does not restitch them. Each synchronizer is stitched as one unit, entered at its first
stage and left from its last. The flops are ordered by location, and the order is cut into eight
chains of nearly equal length between any two flops that are not part of a synchronizer, so every
chain holds 1,313 or 1,314 flops. A position counts flops from the head, at 0. A lockup latch
(sky130_fd_sc_hd__dlxtn) sits between two flops where the chain passes to another clock tree or from
a rising-edge to a falling-edge flop, is clocked by the flop before it and adds no shift cycle. The
longest chain needs 1,314 shift cycles. The scan shift simulation (``make scan-sim``) shifted every
chain of the ``route-3`` netlist and of the ``eco-9`` netlist with no wrong bit.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Head (position 0)
     - Tail
     - Lockup latches
   * - 0
     - 1,314
     - ``u_power/square_sum[15]``
     - ``u_region_match/region_addr[2]``
     - none
   * - 1
     - 1,313
     - ``u_power/square[15]``
     - ``u_region/rdata[17]``
     - none
   * - 2
     - 1,314
     - ``u_power/square_carry[15]``
     - ``u_region_match/region_addr[3]``
     - none
   * - 3
     - 1,313
     - ``u_power/square[16]``
     - ``u_region_match/region_addr[4]``
     - ``scan_lockup_3_0`` between 671 and 672 (``core_clk`` to ``fe_clk``), ``scan_lockup_3_1``
       between 742 and 743 (``fe_clk`` rising to falling edge), ``scan_lockup_3_2`` between 745 and
       746 (``fe_clk`` to ``core_clk``), ``scan_lockup_3_3`` between 1,070 and 1,071 (``core_clk`` to
       ``axi_clk``), ``scan_lockup_3_4`` between 1,311 and 1,312 (``axi_clk`` to ``core_clk``)
   * - 4
     - 1,314
     - ``u_region_match/region_addr[1]``
     - ``u_loop_filter/shifted[15]``
     - ``scan_lockup_4_5`` between 0 and 1 (``core_clk`` to ``axi_clk``), ``scan_lockup_4_6`` between
       350 and 351 (``axi_clk`` to ``core_clk``)
   * - 5
     - 1,313
     - ``u_region_match/region_addr[0]``
     - ``u_loop_filter/carrier_error[14]``
     - none
   * - 6
     - 1,314
     - ``u_region_match/region_addr[5]``
     - ``u_loop_filter/carrier_error[16]``
     - none
   * - 7
     - 1,313
     - ``u_region/rdata[10]``
     - ``u_loop_filter/carrier_error[15]``
     - none

The instance names are those of the netlist less the synthesis suffix (``$_DFF_P_``,
``$_DFFE_PN0P_``). Chain 3 holds the 74 ``fe_clk`` flops at positions 672 to 745, the 71 rising-edge
ones first, and 241 of the 591 ``axi_clk`` flops at positions 1,071 to 1,311. The cut between chains
3 and 4 falls inside the ``axi_clk`` flops, so chain 4 holds the other 350 at positions 1 to 350,
right after its head. In the RTL ``scan_out`` is tied to 0, and in the netlist each ``scan_out``
follows the last flop of its chain in every mode.

Power
-----

The supply pins are horizontal met5 straps of ``VPWR`` and ``VGND``, 1.6 um wide, each net on a
27.2 um pitch with the two nets 13.6 um apart. In ``route-3`` there are 69 ``VPWR`` and 70 ``VGND``
straps from 19.78 to 2,957.34 um east, except that those north of 1,632 um start at 301.6 um, east of
the keep-out. The chip grid must connect to them along their length. Signal and clock routing inside
the block stay on met1 to met4, and met5 carries only these straps.

On the layout of ``eco-10``, run ``signoff-4`` gave 119.4 mW at tt_025C_1v80 over the bench
workload, an average of 66 mA, of which 46.0 mW is the SRAMs as the sign-off configuration counts
them (2.5 mA at 1.8 V for each while active, besides what their views state). Its static analysis
fed every met5 strap as an ideal supply (69 for ``VPWR``, 70 for ``VGND``) and found a worst drop of
1.453 mV (0.081%) over both rails (``signoff-3`` on ``eco-9``: 1.26 mV on ``VPWR`` and 1.43 mV on
``VGND``). The drops of the block and of the
chip grid add, so of the specification's 3% (54 mV at 1.8 V) on each rail the chip grid up to the
block's straps may take about 52 mV. That holds only while every strap is fed along its length as in
the analysis, and the SRAM currents are the assumed 2.5 mA.

Figures that rest on the SRAMs' typical views
---------------------------------------------

The kit gives the SRAMs a typical Liberty view only. The flow reads a run-time copy of it at every
corner, with an antenna gate area on each input and a 0.06 ns transition limit on the address and
mask pins in place of the kit's 0.04 ns, and derates the SRAMs' own delays by 10% instead of 5%. No
cell of the kit holds 0.06 ns at ss at such a pin once a wire joins it; sign-off holds these pins,
listed as macro pins, to the SDC's design limit of 1.5 ns, and the ECO report gives their worst
transition against 0.06 ns. The address pins of the deselected read port are tied and listed the
same way. These figures rest on the view:

- every setup and hold slack of a path that starts or ends at an SRAM pin, at ss and at ff, in
  ``signoff-3`` and in the Liberty models of both corners, which use the same typical view
- the ``core_clk`` arrivals at the seven SRAM clock pins, whose loads come from the typical view
- the slew and capacitance limits of the SRAM pins, among them the 27.56 fF limit on ``dout0``
  (11.3 fF at most in ``signoff-3``; ``u_region`` exceeded it in ``signoff-1``)
- the power of 119.4 mW and the IR drop of ``signoff-4``, which count each SRAM at 2.5 mA

DRC and LVS in ``signoff-3`` treat the SRAMs as the kit's black boxes.

Views
-----

``make views`` writes the hand-off views to build/views from the final database and GDS of the flow.
It runs after the flow's last stage, for example after ``make signoff``, with one OpenROAD session for
the abstract and netlists and one for each corner and mode. ``FLOW_VIEWS_ODB`` and ``FLOW_VIEWS_GDS``
name another database and GDS, ``FLOW_VIEWS_DIR`` another output folder, and ``FLOW_VIEWS_THREADS``
the thread count (4). ``make views-commit`` then copies the abstract and the two Liberty models into
views/, where sign-off compares them with a rebuild.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``columbine_dcr.gds``
     - the layout, with the kit's SRAM layouts merged in
     - copied from the flow's GDS, refused when that is older than the database
   * - ``columbine_dcr.lef``
     - abstract with the pins, the clock pins marked ``USE CLOCK``, and obstructions on li1 to met4
       over the outline less the keep-out
     - ``write_abstract_lef`` and flow/views_layout.tcl, which stops if any cell, strap or pin lies in
       the keep-out
   * - ``columbine_dcr.v``
     - netlist without supply pins, taps, fill, decaps and antenna diodes left out
     - ``write_verilog`` (flow/views_layout.tcl)
   * - ``columbine_dcr_power.v``
     - netlist with supply pins and every cell
     - ``write_verilog -include_pwr_gnd`` (flow/views_layout.tcl)
   * - ``columbine_dcr_ss_100C_1v60.spef``, ``columbine_dcr_ff_n40C_1v95.spef``
     - parasitics at the slow and fast corners
     - OpenRCX with the kit's maximum and minimum rules, cut resistances from the kit's nominal
       technology LEF (flow/views_parasitics.tcl)
   * - ``columbine_dcr_ss_100C_1v60.lib``, ``columbine_dcr_ff_n40C_1v95.lib``
     - timing model of functional mode at each corner
     - ``write_timing_model`` on those parasitics (flow/views_timing.tcl)
   * - ``columbine_dcr_func_ss_100C_1v60.sdc``, ``columbine_dcr_func_ff_n40C_1v95.sdc``
     - the functional constraints at the slow and fast corners, standing alone
     - constraints/func.sdc rewritten by flow/views_timing.tcl and flow/views_sdc.tcl
   * - ``columbine_dcr_shift_ss_100C_1v60.sdc``, ``columbine_dcr_shift_ff_n40C_1v95.sdc``
     - the scan shift constraints at the slow and fast corners, standing alone
     - constraints/shift.sdc rewritten by flow/views_timing.tcl and flow/views_sdc.tcl

Each Liberty model is made in its own session from the functional constraints without
``set_driving_cell`` and ``set_load``, because the model would otherwise count the chip's own driver
and load a second time. With both corners loaded in one session, ``write_timing_model`` would give the
fast model the slow corner's clock-to-output and hide hold misses at the chip level; in the committed
models of ``eco-10`` the clock-to-output of ``wake_irq`` starts at 1.728 ns at ff and 4.845 ns at ss
(the first entry of each table). ``write_timing_model`` orders a pin's timing groups differently from
one session to the next, so flow/views_timing.tcl sorts them; the models of two builds of one layout
are then the same file. Both use the SRAMs' typical view, and both hold arcs against ``core_clk``,
``axi_clk`` and ``FE_CLK`` only. Shift mode has no model, and the chip times it from the netlist,
the parasitics and the shift constraints.

The constraints in constraints/ count the port budgets from the mean clock arrival that they find on
the block's own tree (``at_mean_arrival``). The SDC views state the same budgets against the clock
port instead, with that corner's mean arrival added to each input delay and taken from each output
delay, and list the arrivals in their header. They need neither the sign-off tool nor the block's
database. With the views of ``route-2`` at ss, for example, the 11.5 ns AXI input budget stands as
15.351 ns after the ``axi_clk`` edge at its pin, since the mean arrival of ``axi_clk`` at the
registers is 3.851 ns. That mean is taken midway between early and late arrival over the registers
alone, on the views' own extraction, so it differs from the clock table above, which gives late
arrivals at every sink.

``make liberty-check`` compares each Liberty model with the block's own timing at its corner. It times
the hand-off netlist with that corner's SPEF, and then the model in a wrapper with the block's ports,
both under that corner's functional SDC view without its driving cells. The figures compared are the
setup and hold requirements of ``FE_D[2:0]`` and eight ``s_axi_*`` inputs against each capture edge
and the late clock-to-output of ``s_axi_rdata`` and ``wake_irq``. The check fails when a figure is
missing on either side or the two differ by more than 5 ps. The early clock-to-output is shown but
not judged, because ``write_timing_model`` keeps only the late one. ``make liberty-check-fails``
lowers one hold requirement of ``FE_D[1]`` by 50 ps in a copy of a model, and the check must fail on
it. On the views of ``route-2`` the check passed at both corners with 61 figures, the largest
difference 0.5 ps at ss and 0.3 ps at ff, and it failed on the spoiled copy at 1 of the 61 at each
corner. On the views of ``eco-12``, in ``make signoff`` of ``clean-2``, it passed at both corners with
61 figures, the largest difference 0.4 ps at ss and 0.3 ps at ff.

In both SPEF files the nets of the delay cells inside the clock-gate wrappers (``u_icg_delay_*``)
carry a doubled hierarchical prefix, so those few nets are not annotated when the files are read with
the netlist.
