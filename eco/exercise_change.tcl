# ============================================================================
# exercise_change.tcl    Spare-cell change with no function, for trials
# ============================================================================

# Two spare inverters in series on the BIST done flop's output take its
# loads. The change has no function, but it finds a register, takes the
# nearest free spares off their ties and moves loads as a real fix does, so
# a dry run on any placed partition shows that the metal-change scripts
# still work on that layout.
set done [::eco_pin_net [::eco_flop u_mbist.bist_done] Q]
set loads [::eco_loads $done]
set inverted [::eco_gate part_exercise_n sg13g2_inv_2 [list A $done] Y {} $loads]
::eco_gate part_exercise sg13g2_inv_2 [list A $inverted] Y $loads
