# ============================================================================
# bdm_part_change.tcl    Acquisition marker in the status word
# ============================================================================

# Bits 3:0 of the word that so_pack pushes read 0xF when the status word is
# pushed and its amplitude lies below 64:
#
#   push_data[b]' = push_data[b] | (status_valid & ~bist_busy & ~flush_q
#                                   & ~status[11] & ~status[10])
#
# A flush has priority over the status word, and an LLR word is pushed only
# without status_valid, so the term is zero for every other word. Release
# 1.2 has no register for status[3], whose lag bit is always zero, so the
# change is made on the pushed word and not on the status register.

# The BIST busy flop drives paths to the read scheduler and the correlator
# that are short of margin with the coupling doubled, and a load of the
# change on its own net took them to -0.289 ns (run 37). The term reads
# the strongest buffer of that net instead, which has room for a load.
proc ::eco_buffered {net} {
  set best NULL
  set best_size 0
  foreach iterm [::eco_loads $net] {
    set inst [$iterm getInst]
    if {[::eco_is_buffer $inst] && [regexp {_(\d+)$} [[$inst getMaster] getName] -> size]
        && $size > $best_size} {
      set best $inst
      set best_size $size
    }
  }
  if {$best eq "NULL"} {
    error "ECO: [$net getName] drives no buffer"
  }
  set copy [::eco_pin_net $best X]
  set fanout 0
  foreach iterm [::eco_loads $copy] {
    if {![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
      incr fanout
    }
  }
  if {$fanout >= 8} {
    error "ECO: buffer [$best getName] of [$net getName] has no room for a load"
  }
  return $copy
}

# Registers that the term reads
set amplitude_7 [::eco_pin_net [::eco_flop u_freq_seed.status\[11\]] Q]
set amplitude_6 [::eco_pin_net [::eco_flop u_freq_seed.status\[10\]] Q]
set status_valid [::eco_pin_net [::eco_flop u_freq_seed.status_valid] Q]
set bist_busy [::eco_buffered [::eco_pin_net [::eco_flop u_mbist.bist_busy] Q]]
set flush [::eco_pin_net [::eco_flop u_so_pack.flush_q] Q]

# Pushed word: the data input of entry 0's enable mux, ahead of buffers
proc ::eco_push_net {bit} {
  set flop [::eco_flop "u_so_pack.entry_q\[0\]\[$bit\]"]
  set own [::eco_pin_net $flop Q]
  set mux [[::eco_driver [::eco_pin_net $flop D]] getInst]
  if {![string match "sg13g2_mux2_*" [[$mux getMaster] getName]]} {
    error "ECO: entry 0 bit $bit is not loaded through a mux"
  }
  set data {}
  foreach pin {A0 A1} {
    set net [::eco_root [::eco_pin_net $mux $pin]]
    if {$net ne [::eco_root $own]} {
      lappend data $net
    }
  }
  if {[llength $data] != 1} {
    error "ECO: entry 0 bit $bit has no single data input"
  }
  return [lindex $data 0]
}

# Each load of the pushed bit must lead to the FIFO entries' data inputs
# within two gates
proc ::eco_check_push_loads {net bit} {
  foreach iterm [::eco_loads $net] {
    set inst [$iterm getInst]
    set reached 0
    set frontier [list $inst]
    for {set level 0} {$level < 3 && !$reached} {incr level} {
      set next {}
      foreach cell $frontier {
        if {[regexp "^u_so_pack\\.entry_q\\\[\\d\\\]\\\[$bit\\\]\\\$" [::eco_rtl_name $cell]]} {
          set reached 1
          break
        }
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            foreach load [::eco_loads [$out getNet]] {
              lappend next [$load getInst]
            }
          }
        }
      }
      set frontier $next
    }
    if {!$reached} {
      error "ECO: push bit $bit also loads [$inst getName]"
    }
  }
}

# Pushed bits and their loads, ahead of any change
set pushes {}
set entries {}
for {set bit 0} {$bit < 4} {incr bit} {
  set push [::eco_push_net $bit]
  ::eco_check_push_loads $push $bit
  set loads [::eco_loads $push]
  ::eco_log "push bit $bit: [$push getName], [llength $loads] loads"
  lappend pushes [list $push $loads]
  lappend entries [lindex $loads 0]
}

# Lost burst while the status word is pushed, between the status register
# and the FIFO entries
set amplitude_low [::eco_gate part_amp_low sg13g2_nor2_1 [list A $amplitude_7 B $amplitude_6] Y {} $entries]
set idle [::eco_gate part_push_idle sg13g2_nor2_1 [list A $bist_busy B $flush] Y {} $entries]
set lost_n [::eco_gate part_lost_n sg13g2_nand2_1 [list A $amplitude_low B $idle] Y {} $entries]
set lost [::eco_gate part_lost sg13g2_inv_2 [list A $lost_n] Y {} $entries]

# Status bits 3:0 forced high. Each bit's inverter is the spare nearest
# its FIFO loads, and its AND-OR gate the nearest one to that inverter.
for {set bit 0} {$bit < 4} {incr bit} {
  lassign [lindex $pushes $bit] push loads
  set inverter [::eco_reserve part_lag$bit sg13g2_inv_2 {*}[::eco_center $loads]]
  set low [::eco_gate part_lag${bit}_n sg13g2_a21oi_1 \
    [list A1 $lost A2 $status_valid B1 $push] Y {} [lrepeat 4 [lindex [$inverter getITerms] 0]]]
  ::eco_gate part_lag$bit sg13g2_inv_2 [list A $low] Y $loads
}
