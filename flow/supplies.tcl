# Supply connections of every cell

# Buffers that repair_design adds come without supply connections.
global_connect

# global_connect skips dont_touch cells, and the driver of the root's
# key-equal net was made dont_touch before the grid existed. Its supply pins
# are joined here by hand.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    switch [$iterm getSigType] {
      POWER { set supply [$block findNet VDD] }
      GROUND { set supply [$block findNet VSS] }
      default { continue }
    }
    $inst setDoNotTouch 0
    $iterm connect $supply
    $inst setDoNotTouch 1
    utl::info FLW 981 "[$inst getName]/[[$iterm getMTerm] getName] joined to [$supply getName]"
  }
}
