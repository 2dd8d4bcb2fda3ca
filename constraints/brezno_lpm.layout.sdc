source $::env(LPM_ROOT)/constraints/brezno_lpm.func.sdc

# scan clock pin
# the router's timer infers a gating check at each glitch-free clock mux (OA222), with scan_clk as
# its data; in func the select is held by case analysis, so the pin cannot glitch a functional
# clock. Sign-off's timer infers no check there, so the exception stands in the layout's constraints
# alone, where it would otherwise be an exception that matches nothing
set_false_path -from [get_ports scan_clk]
