# ============================================================================
# abstract.tcl : abstract LEF of a placed partition
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

write_abstract_lef -bloat_occupied_layers $build/$level.lef

# ----------------------------------------------------------------------------
# M7 bands of the chip's bus (the top)
# ----------------------------------------------------------------------------
# The occupied layers are written as one obstruction over the whole level,
# which would close the M7 bands that the tile leaves free for the chip's
# bus. The M7 obstruction is written again around the bands.
if {[info exists band_pitch]} {
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set width  [expr {double([$die xMax]) / $units}]
  set height [expr {double([$die yMax]) / $units}]
  set rects {}
  set x 0.0
  for {set band $band_offset} {$band < $width} {set band [expr {$band + $band_pitch}]} {
    if {$band > $x} {
      lappend rects [format "        RECT  %.3f 0 %.3f %.3f ;" $x $band $height]
    }
    set x [expr {min($band + $band_width, $width)}]
  }
  if {$x < $width} {
    lappend rects [format "        RECT  %.3f 0 %.3f %.3f ;" $x $width $height]
  }
  set file [open $build/$level.lef]
  set text [read $file]
  close $file
  set whole [format {(\n\s*LAYER M7 ;\n)\s*RECT\s+0 0 %s %s ;} [string map {. \\.} [format %g $width]] \
    [string map {. \\.} [format %g $height]]]
  if {![regsub $whole $text "\\1[join $rects \n]" text]} {
    error "abstract: no whole-level M7 obstruction found in $level.lef"
  }
  set file [open $build/$level.lef w]
  puts -nonewline $file $text
  close $file
  puts "abstract: M7 obstruction written as [llength $rects] rectangles between the bands"
}
