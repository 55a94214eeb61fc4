# M8 AND M9
# The platform gives the two top layers no resistance, which stops the final report's drop analysis.
# They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
