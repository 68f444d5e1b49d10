# ============================================================================
# supplies.tcl : connect new cells to the supplies
# ============================================================================

# Buffers from repair join no supply net on their own
global_connect
