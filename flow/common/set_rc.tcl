# ---------------------------------------------------------------------------
# set_rc.tcl : layer parasitics with the clock on M5
# ---------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate is 51 ohm/um, where the tree is built
# on M5 at 19, which overstated insertion delay by up to 60%.
set_wire_rc -clock -layer M5
