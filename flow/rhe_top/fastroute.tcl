# With about 4,800 hold buffers in the ingress column and the south strip,
# 0.10 left an overflow of 148 there, and 0.05 left 46 (M6 27, M4 17), an
# overflow of one track in single gcells along the frame array's west and
# east ends (x = 46 and 91 um, y = 2 to 12 um). Total usage is 17%, so the
# full track count is given; the detailed router works within the same
# tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0

# SETUP MARGIN
# The global-route repair works 20 ps ahead. On the second route its
# +8.8 ps became -22 ps after detailed routing, on the dispatcher's bank
# phase select (fanout 81 behind a BUFx6f), which the ECO can only size.
set ::env(SETUP_SLACK_MARGIN) 20
