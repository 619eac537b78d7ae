source flow/load.tcl
load_stage 12_clock_balance

# plain fill only, because the decap cells break the Metal1 spacing rule M1.b
filler_placement $fill_cells
connect_supplies
check_placement

save_stage 13_fill
