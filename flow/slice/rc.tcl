# Kit wire values, with clock wires at M5's, since the tree runs there and
# the kit's clock figure of 51 ohm/um is almost three times M5's
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
