source $::env(PLATFORM_DIR)/setRC.tcl

# signal layers as fitted to the kit's extraction of the routed partition (run r09); the platform's
# values read M2's resistance 1.55 times and M4's capacitance 1.32 times too high. M1 carries no
# signal wire to fit and keeps the platform's value.
set_layer_rc -layer M2 -resistance 2.97466e-02 -capacitance 1.73985e-01
set_layer_rc -layer M3 -resistance 3.12863e-02 -capacitance 1.51568e-01
set_layer_rc -layer M4 -resistance 1.80324e-02 -capacitance 1.43650e-01
set_layer_rc -layer M5 -resistance 1.89911e-02 -capacitance 1.70539e-01
set_layer_rc -layer M6 -resistance 1.18752e-02 -capacitance 1.52010e-01
