# Supply connections after global placement

# connect the port buffers that placement has just added
global_connect
