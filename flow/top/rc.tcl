# Kit wire values. The platform gives M8 and M9 no resistance, which the drop analysis refuses,
# so they take the 0.4 ohm a square of the layers below, as sign-off does.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
