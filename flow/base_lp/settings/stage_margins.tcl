# Setup margins of the pre-route stages of release 1.6, read by the correlation check

# The base's margins, since 1.6 has the base's outline, wires and clock limits.
set ::timing(stage_margin) {
    place  0.85
    repair 0.70
    grt    0.25
}

# Scan-data endpoints are judged from global route on. Global route pads no endpoint that meets its hold
# margin (::timing(hold_padding_off)), and the ECO round pads up to 0.06 ns, so a scan input that met
# global route's margin takes its hold delay only in the ECO round, which global route can't see. As
# in the speed grade, their margin there is the estimate's 0.25 ns plus 0.30 ns for that delay.
set ::timing(scan_stage_margin) {
    grt    0.55
}
