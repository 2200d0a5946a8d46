# ============================================================================
# cts_pre.tcl    Memory and partition clock pins held off the tree
# ============================================================================

# The tree builder would put the memories and the partitions on a macro tree
# of their own. Their clock pins are taken off here and get branches with a
# designed latency once the register tree is built (cts_post.tcl).
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "bdm_part"} {
    set pins {clk}
  } else {
    set pins {A_CLK A_BIST_CLK}
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr detached
    }
  }
}
puts "Clock pins detached before the tree: $detached"
