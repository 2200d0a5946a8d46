# ============================================================================
# bdm_top_change.tcl    REVISION register at ring address 0x06
# ============================================================================

# The value byte of a ring response comes from ring_tx_data one cycle after
# the command byte. Only bit 0 of REVISION is set, so only the data input
# of ring_tx_data[0] changes:
#
#   d' = d | (~response_first & response_second & response_command[6:0] == 0x06)
#
# The command byte, sent while response_first is high, keeps priority.

set command {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend command [::eco_pin_net [::eco_flop u_ring.response_command\[$bit\]] Q]
}
set first [::eco_pin_net [::eco_flop u_ring.response_first] Q]
set second [::eco_pin_net [::eco_flop u_ring.response_second] Q]
set data_flop [::eco_flop u_ring.ring_tx_data\[0\]]
set data [::eco_pin_net $data_flop D]

# Address 0x06
set upper_65 [::eco_gate top_addr65_low sg13g2_nor2_1 [list A [lindex $command 6] B [lindex $command 5]] Y]
set upper_43 [::eco_gate top_addr43_low sg13g2_nor2_1 [list A [lindex $command 4] B [lindex $command 3]] Y]
set upper [::eco_gate top_addr_upper sg13g2_nand2_1 [list A $upper_65 B $upper_43] Y]
set pair [::eco_gate top_addr21_n sg13g2_nand2_1 [list A [lindex $command 2] B [lindex $command 1]] Y]
set lower [::eco_gate top_addr_lower sg13g2_nor2_1 [list A $pair B [lindex $command 0]] Y]

# Value byte of a REVISION read
set upper_free [::eco_gate top_value_upper sg13g2_nor2_1 [list A $upper B $first] Y]
set value_n [::eco_gate top_value_lower_n sg13g2_nand2_1 [list A $lower B $second] Y]
set value [::eco_gate top_value_lower sg13g2_inv_2 [list A $value_n] Y]
set data_n [::eco_gate top_data0_n sg13g2_a21oi_1 [list A1 $upper_free A2 $value B1 $data] Y]
::eco_gate top_data0 sg13g2_inv_2 [list A $data_n] Y [list [$data_flop findITerm D]]
