# Setup margins of the pre-route stages

# A stage's own slack at func_ss may exceed the extracted slack of the routed block by at most its
# margin, on each of the 200 worst setup endpoints. Placement times ideal clocks, so it can lose the
# whole skew that the clock check allows (0.6 ns) plus the global-route estimate error (0.25 ns). The
# repair margin covers the placement-grade wires that repair still uses after the tree.
set ::timing(stage_margin) {
    place  0.85
    repair 0.70
    grt    0.25
}

# Scan-data endpoints (scan flops' SCD pins and the scan_out ports) carry data only in shift. Their
# hold and long-wire buffers are added by the repairs at global route, so they are judged from that
# stage on.
set ::timing(scan_stage_margin) {
    grt    0.25
}
