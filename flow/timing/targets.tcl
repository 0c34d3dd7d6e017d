# Timing targets

# Slack at every corner and in every mode
set target(slack_ps) 0

# Port registers within 5% of the period of the mean clock arrival at the
# level's registers, and the slices' registers balanced to the top's alike
set target(port_window_ps) 30
set target(balance_ps) 30

# Exactly two flop stages each way on the link
set target(link_stages) 2

# Entry-table read to column hit, in register stages
set target(lookup_cycles) 5

# Link nets across the north margin run on these layers
# Pin access and the port buffers take short runs on other layers. 10 um on
# M2 in place of M4 or M6 costs a link bit about 5 ps.
set target(link_layers) {M4 M6}
set target(link_off_layers_um) 10
