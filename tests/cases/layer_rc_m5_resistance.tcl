# M5 at about twice the resistance that extraction gives
set_layer_rc -layer M5 -resistance 0.04 -capacitance 0.17
