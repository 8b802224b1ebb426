# ============================================================================
# floorplan_signal_layers.mk
# Signal routing allowed up to TopMetal1
# ============================================================================

# expect: signal_layers
export MAX_ROUTING_LAYER    = TopMetal1
