# Supplies after detailed placement

# Connect the supplies of the buffers that repair added
global_connect
