# M2 and M3 estimated at three times the extracted resistance and capacitance
set_layer_rc -layer M2 -resistance 0.09 -capacitance 0.44
set_layer_rc -layer M3 -resistance 0.094 -capacitance 0.44
