source $::env(LPM_ROOT)/constraints/lpm_port.func.sdc

# scan enable
# the layout flow leaves scan_en free, so that repair sizes its buffer tree like any net: held by case
# analysis, the tree was a constant to repair, which removed tree buffers during placement, left a
# BUFx2 driving 19 enables over 112 um, and mended no slew on it (0.33 to 0.36 ns at sign-off against
# 0.32 ns on the frozen outline). No timed path starts at scan_en, which has no input delay in func;
# sign-off holds it in each mode
unset_case_analysis [get_ports scan_en]
