# ============================================================================
# setup.tcl : common session settings, wire and layer RC
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire average (51 ohm/um) is far above M5, where the
# tree is routed, so estimates before routing take M5.
set_wire_rc -clock -layer M5

# M8 and M9 carry no resistance in the platform, which stops grid analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
