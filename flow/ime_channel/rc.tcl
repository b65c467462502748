source $::env(PLATFORM_DIR)/setRC.tcl

# the tree's wires run on M5 and M6, so they are estimated as M5 and not by the platform's mean
set_wire_rc -clock -layer M5
