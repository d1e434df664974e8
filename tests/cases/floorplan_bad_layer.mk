# Deliberately wrong tile settings for the floorplan check: the top routing
# layer is M7, one above the plan's M6, so the check must fail on it.
export MAX_ROUTING_LAYER = M7
