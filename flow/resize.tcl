# static test controls
# test_mode is held by case analysis in the flow's constraints, so repair would leave its net, which
# crosses the die to the front-end pocket, on the port buffer alone. It is freed for this repair.
unset_case_analysis [get_ports test_mode]
