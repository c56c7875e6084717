# buffers and resized cells from repair join the supply nets
global_connect
