source flow/eco_load.tcl
set_thread_count $::env(ECO_THREADS)
eco::start
eco::summary input
set before [eco::snapshot]

# hold in scan shift
# The flow repairs hold with its own constraints, under which the shift paths between the front-end
# and core trees are not timed, so shift mode gets its own repair here.
eco::repair_hold 0.05

eco::legalize_and_reroute $before
eco::summary repaired
write_db $::env(ECO_OUTPUT)
