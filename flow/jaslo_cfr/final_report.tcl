# The extraction rules' sheet figures for M8 and M9, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
