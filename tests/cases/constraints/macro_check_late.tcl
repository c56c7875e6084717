# mode: shift
# expect: u_prog_store.* not 1.10 times the library's
set_timing_derate -late 1.00 -cell_check [get_lib_cells */fakeram_256x128]
