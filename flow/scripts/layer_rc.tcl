# Resistance of the power layers

# The platform gives M8 and M9 no resistance, which stops any analysis of
# the power grid. Set the extraction rules' values before the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
