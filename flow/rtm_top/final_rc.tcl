# Resistance of the top supply layers

# The platform gives M8 and M9 no resistance, which stops the final report's drop estimate. The values are those
# of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
