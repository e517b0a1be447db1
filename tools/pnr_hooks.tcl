# Place-and-route hooks

# Pad only the ends that miss the hold margin in the ECO stage
# Without this option the router's hold repair also keeps slack in hand at ends that already meet the margin: on the
# routed layouts H3 and J2 it added 1,113 and 1,231 buffers for 40 ends and one end under the margin.
set hold_repair_options {-hold_missed_only}
