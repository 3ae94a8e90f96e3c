# Setup margins of the pre-route stages

# Each margin is the most that the stage's own slack at func_ss exceeded the extracted slack on the
# 200 worst setup endpoints of the routed block, rounded up to 50 ps, so a stage must keep this much
# setup slack for the block to meet timing once extracted. Measured with the fitted wire values in
# effect at placement (run r05, second fit check).
set ::timing(stage_margin) {
    place  0.40
    repair 0.70
    grt    0.25
}
