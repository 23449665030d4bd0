# Before detailed routing of ulc_top

# Give every net longer than 80 um a driver of at least four times the
# smallest strength. Global route's estimates held two 130 um fronthaul
# nets over the north row within the slew limit behind a BUFx2, and
# sign-off's extraction read them at 340 ps against 320.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set resized 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || $driver == {} } {
    continue
  }
  set inst [$driver getInst]
  if { ![regexp {^(BUF|INV)x[123]f?_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind threshold] } {
    continue
  }
  if { [$inst isDoNotTouch] } {
    continue
  }
  set box [$net getTermBBox]
  if { [$box getDX] + [$box getDY] < 80 * $dbu } {
    continue
  }
  set stronger [expr { $kind == "BUF" ? "BUFx4f_ASAP7_75t_$threshold" : "INVx4_ASAP7_75t_$threshold" }]
  set master [[ord::get_db] findMaster $stronger]
  if { $master != "NULL" } {
    $inst swapMaster $master
    incr resized
  }
}
puts "Drivers of long nets made stronger: $resized"
detailed_placement
check_placement -verbose
