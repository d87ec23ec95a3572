# Global routing capacity by layer

# Keep the stock reserve of a quarter on M2 to M4, where the cells' and SRAMs' pins take vias
set_global_routing_layer_adjustment M2-M4 0.25

# Reserve a tenth above, where only vias of the nets that pass take tracks
# The supply straps are subtracted from the capacity apart from this.
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10
