# the level's floorplan script has placed every macro; the macro placer must find nothing to do
foreach inst [find_macros] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] was not placed by the floorplan script"
  }
}
