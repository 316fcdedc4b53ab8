# M8 and M9 carry only the power mesh, and the platform gives them no resistance, which
# stops the power grid analysis of the final report (PSM-0021). The values are the
# extraction rules' sheet resistances of the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
