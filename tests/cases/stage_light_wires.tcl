# every signal layer estimated at a tenth of its resistance and capacitance before routing
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_layer_rc -layer $layer -resistance 0.003 -capacitance 0.015
}
