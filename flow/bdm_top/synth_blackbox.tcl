# ============================================================================
# synth_blackbox.tcl    Partition black boxes without parameters
# ============================================================================

# slang leaves parameters on each bdm_part instance, N_LAGS and the local
# parameters of generate blocks alike, and OpenROAD's Verilog reader
# rejects any of them. The partition is hardened with the values of its own
# source, so every parameter found on an instance is dropped here.
set dump [tee -q -s result.string dump t:bdm_part]
set names [lsort -unique [lmap {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {set name}]]
foreach name $names {
  yosys setparam -unset $name t:bdm_part
}
puts "Parameters dropped from the bdm_part instances: $names"
