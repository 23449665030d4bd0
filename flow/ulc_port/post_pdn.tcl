# Power grid end caps of ulc_port

# Lengthen the M2 of each V1 via of the grid past its outer cuts. A
# generated via ends as little as 2 nm past them, at the end of a rail or
# of an M2 pad, and the deck counts such a cut as having no end cap. It then
# wants 30 nm corner to corner from a pin access via or a scan flop's own V1
# on the next M2 track, which sit 27 to 29 nm away. A 10 nm end cap brings
# the limit down to 27 nm.
set block [ord::get_db_block]
set m2 [[ord::get_db_tech] findLayer M2]
set end_cap [expr { round(0.010 * [$block getDbUnitsPerMicron]) }]
set lengthened 0
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set cuts {}
      set pad {}
      foreach shape [$sbox getViaBoxes] {
        switch [[$shape getTechLayer] getName] {
          V1 { lappend cuts [$shape xMin] [$shape xMax] }
          M2 { set pad [list [$shape yMin] [$shape yMax]] }
        }
      }
      if { $cuts == {} || $pad == {} } {
        continue
      }
      set cuts [lsort -integer $cuts]
      odb::dbSBox_create $swire $m2 [expr { [lindex $cuts 0] - $end_cap }] [lindex $pad 0] \
        [expr { [lindex $cuts end] + $end_cap }] [lindex $pad 1] STRIPE
      incr lengthened
    }
  }
}
puts "Lengthened the M2 of $lengthened V1 vias"
