# Supply connections

# Connect the buffers and resized cells that repair added since the power grid was built.
global_connect
