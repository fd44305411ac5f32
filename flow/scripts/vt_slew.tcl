# ============================================================================
# vt_slew.tcl : SLVT drivers for pins near the slew limit
# ============================================================================

# The kit's Liberty and sign-off both limit slew to 320 ps.
set slew_limit 320.0
set_max_transition [expr {$slew_limit * (1.0 - $eco_vt_slew_margin / 100.0)}] [current_design]

sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]

set drivers {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line all pin_name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}

set vt_slew_swaps 0
foreach name [dict keys $drivers] {
  set cell   [get_cells [string map {[ \\[ ] \\]} $name]]
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} {
    continue
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    continue
  }
  replace_cell $cell $twin
  puts "vt_slew: $name $master -> $twin"
  incr vt_slew_swaps
}
puts "vt_slew: [dict size $drivers] drivers of pins within $eco_vt_slew_margin% of the slew limit, $vt_slew_swaps swapped"

set_max_transition $slew_limit [current_design]
