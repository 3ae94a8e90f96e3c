# Spare cells
# 1.3 kept 190 um (0.8% of the cells): at 170 um its correlation check failed on the camera FIFO's
# read data, whose delay cells came from shift-mode hold checks that the speed grade's constraints
# no longer make.
set ::spare(pitch) 170.0
