# M8 AND M9 RESISTANCE
# The platform gives the two top layers no resistance, which stops the drop
# analysis of the final report. They get the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
