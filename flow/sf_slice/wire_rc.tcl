# Wire values of the platform, with the clock estimated on M5
# The platform's clock wire value (51 ohm/um) is far above that of M5, where
# the tree runs, and would make the tree builder add levels it does not need.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
