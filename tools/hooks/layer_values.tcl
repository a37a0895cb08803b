# ===========================================================================
# layer_values.tcl       estimates priced by the extraction rules
# ===========================================================================

# Estimates take the rules that the final stage extracts with, so that the
# repairs before routing see the wire values of the routed level. A level
# that prices its signal wires by named layers keeps them: the rules would
# price the top's long nets at the average layer, although they can only
# run on M6 and M7 over the tiles.
if {![info exists ::signal_wire_layers]} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}
