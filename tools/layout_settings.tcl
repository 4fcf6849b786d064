# TIMING AIM
# The layout stages time with the router's crosstalk-aware delays, so their
# repairs size and buffer the nets whose neighbours break timing. The factors
# other than coupling are neutral, so that timing without coupling equals the
# sign-off tables. The router's own noise cures stay off: nets that must not
# glitch get a wider spacing rule of the flow's own instead.
proc crosstalk_timing {} {
  set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1 -coupling 2
  set_signoff_parts -noise_cures 0
}

# Timing views and hand-off reports are written on the tables alone, as
# sign-off reads them.
proc plain_timing {} {
  set_signoff_aim -off
}
