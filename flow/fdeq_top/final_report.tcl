# M8 AND M9 RESISTANCE
# The platform gives the power layers no resistance, which stops the grid
# analysis of the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
