# usage: GOOD_ODB=cts.odb BAD_ODB=bad.odb openroad -exit tests/cases/clock_tree_bad/delay_sink.tcl
# Puts four delay cells ahead of u_surv's clock pin, which no core_clk tree within its limits allows.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# delay chain at the survivor macro's clock pin
set pin [[$block findInst u_surv/u_sram] findITerm clk0]
set net [$pin getNet]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
lassign [$pin getAvgXY] found x y
foreach index {0 1 2 3} {
  set delay [odb::dbInst_create $block $master clock_tree_bad_delay_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_tree_bad_net_$index]
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $output
  set net $output
}
$pin disconnect
$pin connect $net
write_db $::env(BAD_ODB)
