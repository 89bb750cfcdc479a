# Global routing reserve of the top

# The platform keeps a quarter of each layer's tracks back, which suits a full core. The top's rows are
# narrow bands whose edge gcells also hold the port pins, and there the quarter left an overflow of 2,916 and
# a tenth one of 127, all in the bottom and top gcell rows below the lanes' pins. The global router counts every
# track, and detailed routing, which can use the gaps beside the pins, closes the rest.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(TOP_LAYER_ADJUSTMENT)
