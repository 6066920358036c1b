# usage: GOOD_ODB=floorplan.odb BAD_ODB=bad.odb openroad -exit tests/cases/utilization_bad/extra_macro.tcl
# Adds an eighth 512x32 SRAM macro, about five points of utilization that the floorplan has no room for.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
odb::dbInst_create $block [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8] utilization_bad_sram
write_db $::env(BAD_ODB)
