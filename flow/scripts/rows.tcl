# rows shorter than the TopMetal1 strap pitch (75.6 um) can miss every strap
# and leave their rails floating, so the slivers between macros are dropped
cut_rows -row_min_width 80
