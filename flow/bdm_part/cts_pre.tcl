# ============================================================================
# cts_pre.tcl    Bank macro clock pins held off the tree
# ============================================================================

# The tree builder would balance the macros against the registers. Their
# clock pins are taken off the clock net here and get a branch of their own
# with a designed advance once the register tree is built (cts_post.tcl).
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr detached
    }
  }
}
puts "Macro clock pins detached before the tree: $detached"
