# Setup margins of the pre-route stages at 10.0 ns

# A stage's own slack at func_ss may exceed the extracted slack of the routed block by at most its
# margin, on each of the 200 worst setup endpoints. The margins follow the clock and the wires, not the
# period: placement times ideal clocks, so it can lose the whole skew that the clock check allows
# (0.6 ns, 6% of the period here) plus the global-route estimate error (0.25 ns); repair still uses
# placement-grade wires after the tree. At 10.0 ns the place margin is 8.5% of the period, against 7.1%
# at 12.0 ns, so a path that placement shows with less than 0.85 ns may fail once routed.
set ::timing(stage_margin) {
    place  0.85
    repair 0.70
    grt    0.25
}

# Scan-data endpoints (scan flops' SCD pins and the scan_out ports) carry data only in shift. Their
# hold and long-wire buffers are added by the repairs at global route, so they are judged from that
# stage on. The scan inputs take their hold delay only in the final ECO round (flow/fast/scenes.tcl),
# up to two clkbuf_1 of about 0.15 ns each at ss, which global route can't see, so their margin there
# is the estimate's 0.25 ns plus 0.30 ns.
set ::timing(scan_stage_margin) {
    grt    0.55
}
