# V1 GUARD
# The router reaches a pin through a via on its M1 even where the pin has M2 of its own with the cell's V1 cuts, and
# it keeps such a via only the technology file's 18 nm from those cuts, where the kit's rule deck asks 23 nm corner to
# corner between two cuts that both have an M2 end cap (rule V1.S.2). A cell all of whose signal pins carry M2 needs
# no router via on V1 at all: for the time of the detailed route, each such cell gets a V1 obstruction over its
# inside, so that the router reaches those pins on M2.
proc v1_guard_masters {} {
  set tech [[ord::get_db] getTech]
  set m2 [$tech findLayer M2]
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set signal 0
      set all 1
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        incr signal
        set on_m2 0
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $m2} { set on_m2 1 }
          }
        }
        if {!$on_m2} { set all 0 }
      }
      if {$signal > 0 && $all} { lappend masters [$master getName] }
    }
  }
  return $masters
}

proc v1_guard_add {} {
  set block [ord::get_db_block]
  set v1 [[[ord::get_db] getTech] findLayer V1]
  set masters [v1_guard_masters]
  set ::v1_guard_obstructions {}
  # 40 nm inside the cell's sides, and inside its supply rails, so that no neighbour's pin access is narrowed.
  set side 40
  set rail 27
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set box [$inst getBBox]
    lappend ::v1_guard_obstructions [odb::dbObstruction_create $block $v1 \
      [expr {[$box xMin] + $side}] [expr {[$box yMin] + $rail}] [expr {[$box xMax] - $side}] [expr {[$box yMax] - $rail}]]
  }
  puts "V1 guard: [llength $::v1_guard_obstructions] cells of [llength $masters] masters ([join $masters {, }])"
}

proc v1_guard_remove {} {
  foreach obstruction $::v1_guard_obstructions { odb::dbObstruction_destroy $obstruction }
  puts "V1 guard: [llength $::v1_guard_obstructions] obstructions removed"
  set ::v1_guard_obstructions {}
}
