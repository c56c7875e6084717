# mode: func
# expect: not 1.10 times the library's
set_timing_derate -early 0.90 -cell_check [get_lib_cells */fakeregfile_128x64]
