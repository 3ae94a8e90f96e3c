# Power grid settings

# met1 rails under the rows, met4 straps up and met5 straps across; met5 is shared with the chip.
set ::power(rail_width) 0.48
set ::power(met4_width) 1.6
set ::power(met4_pitch) 27.14
set ::power(met4_offset) 13.57
set ::power(met5_width) 1.6
set ::power(met5_pitch) 27.2
set ::power(met5_offset) 13.6
