# The functional constraints with two faults: wake_irq left without its output delay, and an
# exception on a pin that does not exist.
source constraints/func.sdc
unset_output_delay -clock core_clk [get_ports wake_irq]
set_false_path -to [get_pins u_no_such_unit/state_reg/D]
