# usage: GOOD_ODB=final.odb BAD_ODB=bad.odb openroad -exit tests/cases/clock_tree_bad/split_clock_net.tcl
# Puts a clock buffer ahead of u_surv's clock pin in a routed database, so that the route's SPEF has no
# parasitics for the new net and lacks the buffer's input on the old one.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# clock buffer at the survivor macro's clock pin
set pin [[$block findInst u_surv/u_sram] findITerm clk0]
set net [$pin getNet]
lassign [$pin getAvgXY] found x y
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] clock_tree_bad_buffer]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set output [odb::dbNet_create $block clock_tree_bad_net]
$pin disconnect
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $output
$pin connect $output
write_db $::env(BAD_ODB)
