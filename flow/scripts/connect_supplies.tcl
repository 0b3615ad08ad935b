# buffers from timing-driven placement and repair join the supply nets here
global_connect
