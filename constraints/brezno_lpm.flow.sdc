source $::env(LPM_ROOT)/constraints/brezno_lpm.layout.sdc

# scan enable
# the layout flow leaves scan_en free after the tree, so that repair also times each scan output
# into the next scan input and mends the shift paths' hold; sign-off holds it in each mode
unset_case_analysis [get_ports scan_en]
