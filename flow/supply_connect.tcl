# Supply connection of new cells

# Connect the buffers that placement and repair added
global_connect
