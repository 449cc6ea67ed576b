# With about 4,800 hold buffers in the ingress column and the south strip,
# 0.10 left an overflow of 107 there, one track in each gcell of a row
# under the frame array. The detailed router works within the same tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
