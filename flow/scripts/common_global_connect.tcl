# Supply pins of the cells that this stage added (port, repair and tree buffers)
global_connect
