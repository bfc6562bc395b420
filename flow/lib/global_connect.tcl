# port buffers and repair cells join the supply nets
global_connect
