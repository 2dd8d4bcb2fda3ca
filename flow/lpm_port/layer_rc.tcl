source $::env(PLATFORM_DIR)/setRC.tcl

# signal layers as checks/layer_rc.py fitted them to the kit's extraction of the routed partition
# (run r12); the platform's values read M2's resistance 1.55 times and M4's capacitance 1.39 times
# too high. M1 keeps the platform's values: it carries no signal wire here, and with M1 open to
# signals the router used it only for pin stubs (lpm_port-m1-characterization), too short to fit.
set_layer_rc -layer M2 -resistance 2.97732e-02 -capacitance 1.84947e-01
set_layer_rc -layer M3 -resistance 3.12853e-02 -capacitance 1.48472e-01
set_layer_rc -layer M4 -resistance 1.80337e-02 -capacitance 1.36488e-01
set_layer_rc -layer M5 -resistance 1.89921e-02 -capacitance 1.76976e-01
set_layer_rc -layer M6 -resistance 1.18777e-02 -capacitance 1.50946e-01
