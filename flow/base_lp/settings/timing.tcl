# Timing settings of release 1.6, read after the base's

# Hold repair on the global routes
# The base flow's repair there also pads endpoints that meet the hold margin narrowly; on the speed
# grade's first closing layout it put a 1.1 ns delay cell before the site table's write data registers,
# which took their setup slack (runs/r23_closing.rst). As the speed grade, global route repairs only the
# endpoints below the margin, and the ECO round on the extracted block repairs what routing leaves
# below its own margin.
set ::timing(hold_padding_off) {grt}

# ECO on the routed block
# Sign-off's extraction read the scan-input nets of release 1.5 about 0.03 ns below the flow's at ff,
# so that its ECO round's 0.04 ns left +0.012 ns. The round here repairs hold up to 0.06 ns on the
# flow's extraction, which allows for that difference and aims at +0.03 ns at sign-off.
set ::timing(eco_hold_margin) 0.06
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} { set ::timing(eco_hold_margin) $::env(ECO_HOLD_MARGIN) }
