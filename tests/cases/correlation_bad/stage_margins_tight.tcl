# Margins far below what the stages achieve, so that each class of endpoint gives stage findings

set ::timing(stage_margin) {
    place  0.05
    repair 0.05
    grt    0.02
}

set ::timing(scan_stage_margin) {
    grt    0.02
}
