# Wire parasitics over the platform's values

# Estimate clock and signal wires on M5
# The platform's wire values are a mean over all layers, 51 ohm/um on clocks, while
# trees and long nets run on M4 to M7 (M5 has 19 ohm/um).
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M5

# The platform gives M8 and M9 no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
