# M8 and M9 have no resistance in the platform, which stops the grid analysis,
# so they take the extraction values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
