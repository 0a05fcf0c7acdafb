# Signals allowed down to Metal1, against the floorplan's Metal2 to Metal5.
export MIN_ROUTING_LAYER = Metal1
