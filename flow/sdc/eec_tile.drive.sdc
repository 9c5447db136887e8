# Tile data-port drivers, for every mode and the flow but not the timing views
# Every data port faces a register of the top in a pocket or in the north strip, behind a BUFx4.
# write_timing_model takes a port's driving cell out of every arc, so a view written with it reads hold
# from the top some picoseconds kinder than flat timing (design review, C6).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
