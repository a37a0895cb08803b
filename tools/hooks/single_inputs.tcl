# ===========================================================================
# single_inputs.tcl      gate inputs on one net timed one by one
# ===========================================================================

# The router's timer counts the inputs of a gate that one net drives as
# switching together, and OpenSTA has no such model: at the top's OA332
# whose A2 and A3 share a net, that added 10.3 ps to one stage. The
# hand-off's comparison with OpenSTA takes the figures timed without it.
set_joint_inputs 0
