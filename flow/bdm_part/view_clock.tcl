# ============================================================================
# view_clock.tcl    Partition clock slew for views written without a top
# ============================================================================

# Slew at the four partition clk pins in the top's sign-off layout of run
# 16 (commit 52ee870), in ns, as scripts/part_view_slew.tcl measured it.
# Each corner lists the smallest and largest rise, then the same for fall.
set view_clock_slew {
  slow  {0.1493 0.1556 0.1317 0.1384}
  fast  {0.0581 0.0651 0.0521 0.0591}
  typ   {0.0916 0.1003 0.0783 0.0870}
}
