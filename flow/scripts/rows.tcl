# rows shorter than the TopMetal1 strap pitch (75.6 um) can miss every strap
# and leave their rails floating, so the slivers between macros are dropped
# rows stay 2.5 um clear of the macros' top and bottom edges, whose n-well
# is on a net of its own; a cell's n-well 1.8 um from a bitmap's top edge
# broke NW.b1 (run 010)
cut_rows -row_min_width 80 -halo_width_y 2.5
