# Layer values for the correlation's own failure test: the fitted file with
# Metal2 and Metal3 capacitance at about two thirds of their fitted values
source scripts/checks/rc_layers.tcl
set_layer_rc -layer Metal2 -capacitance 0.7E-04
set_layer_rc -layer Metal3 -capacitance 1.0E-04
