# M2 and M3 estimated at twice the extracted resistance and capacitance
set_layer_rc -layer M2 -resistance 0.06 -capacitance 0.29
set_layer_rc -layer M3 -resistance 0.063 -capacitance 0.29
