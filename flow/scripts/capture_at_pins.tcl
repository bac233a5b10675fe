# Capture registers at their SRAM pins

# Put each register that takes an SRAM output straight into its D just below that pin
# Their other nets run along the strip to the bank multiplexer, so the placer tends to pull
# them there and leaves the SRAM to drive up to 0.7 mm of wire within its read path. Detailed
# placement then legalizes them in the rows under the SRAM's halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(TOP_SRAM_HALO) * $dbu)}]
set moved 0
set skipped 0

# SRAM output that drives a net, through buffers that repair has put on it
proc sram_output { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    if { [[$driver getMaster] isBlock] } {
      return $iterm
    }
    if { [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      return [sram_output [[$driver findITerm A] getNet]]
    }
  }
  return NULL
}
foreach inst [$block getInsts] {
  if { ![string match $::env(CAPTURE_REGISTERS) [$inst getName]] } {
    continue
  }
  set pin [sram_output [[$inst findITerm D] getNet]]
  if { $pin == "NULL" } {
    incr skipped
    continue
  }
  set box [$pin getBBox]
  set macro [[$pin getInst] getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set y [expr {[$macro yMin] - $halo - $height}]
  if { [$box yMin] > ([$macro yMin] + [$macro yMax]) / 2 } {
    set y [expr {[$macro yMax] + $halo}]
  }
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}] $y
  incr moved
}
if { $moved == 0 } {
  error "capture at pins: no register matches $::env(CAPTURE_REGISTERS)"
}
puts "capture at pins: $moved registers moved under their SRAM pins, $skipped taking other data left in place"
