# Trial change: level
ECO_LEVEL = rast_top
