# ===========================================================================
# layer_values.tcl       estimates priced by the extraction rules
# ===========================================================================

# Estimates take the rules that the final stage extracts with, so that the
# repairs before routing see the wire values of the routed level
set_extraction_rules_file $::platform/rcx_patterns.rules
