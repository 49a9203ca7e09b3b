# Kit wire values. The platform gives M8 and M9 no resistance, which the drop analysis refuses,
# so they take the 0.4 ohm a square of the layers below, as sign-off does.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# Clock wires at M5's values. The kit's clock figure has 2.7 times M5's resistance and 0.84 times
# its capacitance, and the top's clock nets came out a third heavier on the global routes than
# that estimate.
set_wire_rc -clock -layer M5
