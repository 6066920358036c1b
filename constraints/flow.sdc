source constraints/func.sdc

# scan enable
# The flow leaves scan_en free so that the shift paths through the scan inputs get hold repair.
unset_case_analysis [get_ports scan_en]
