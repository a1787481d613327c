# M8 AND M9
# The platform gives the mesh layers no resistance, which stops the drop
# analysis of the final report (PSM-0021). Values are per um, as in the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
