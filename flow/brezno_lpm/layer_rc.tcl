source $::env(PLATFORM_DIR)/setRC.tcl

# signal layers as fitted to the kit's extraction of the routed top (the values that checks/layer_rc.py
# wrote with --write, on run brezno_lpm_r18); the platform's values read M2's resistance 1.56 times
# too high and M6's capacitance 0.75 times too low. M1 carries no signal wire to fit and keeps the
# platform's value.
set_layer_rc -layer M2 -resistance 2.97081e-02 -capacitance 2.16562e-01
set_layer_rc -layer M3 -resistance 3.13022e-02 -capacitance 1.47858e-01
set_layer_rc -layer M4 -resistance 1.80293e-02 -capacitance 1.92758e-01
set_layer_rc -layer M5 -resistance 1.89906e-02 -capacitance 1.63246e-01
set_layer_rc -layer M6 -resistance 1.18762e-02 -capacitance 2.33855e-01
set_layer_rc -layer M7 -resistance 1.25077e-02 -capacitance 1.61127e-01

# the platform gives M8 and M9 no resistance, which stops the drop analysis; values from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
