# Floorplan
# The outline is release 1.3's (outline.tcl), so the utilization is no longer the sizing target. It
# rises with the retiming registers and must stay at most 65%.
set ::floorplan(utilization_max) 0.65

# Scan
# A chain end further than this from its scan pin is moved next to it.
set ::scan(end_reach) 100.0
