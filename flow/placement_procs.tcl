proc to_dbu {microns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {round($microns * $dbu)}]
}

proc pin_box {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend xs [expr {[$box xCenter] / double($dbu)}]
      lappend ys [expr {[$box yCenter] / double($dbu)}]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Moves a placed macro by less than one pitch so that the centre of its first signal pin lies on a track.
proc on_track {inst layer direction} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set box [[$inst findITerm rdata_out\[0\]] getBBox]
  set centre [expr {$direction eq "x" ? [$box xCenter] : [$box yCenter]}]
  set shift [expr {($origin - $centre) % $pitch}]
  lassign [$inst getLocation] x y
  if {$direction eq "x"} {
    $inst setLocation [expr {$x + $shift}] $y
  } else {
    $inst setLocation $x [expr {$y + $shift}]
  }
}

proc place_macro {inst x y orient} {
  set halo $::env(MACRO_HALO)
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setHalo [to_dbu $halo] [to_dbu $halo] [to_dbu $halo] [to_dbu $halo] 0
}

proc blockage {x1 y1 x2 y2 soft} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
  if {$soft} {
    $blockage setSoft
  }
}

# Places the instances that match the patterns on free sites of the rows inside a box, row by
# row, and fixes them there for global placement. The hook after global placement frees them.
proc cluster {patterns x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  set left [to_dbu $x1]
  set right [to_dbu $x2]
  set taken {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$inst isFixed] && [$other xMax] > $left && [$other xMin] < $right} {
      dict lappend taken [$other yMin] [list [$other xMin] [$other xMax]]
    }
  }
  set waiting $members
  foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
    set box [$row getBBox]
    if {[$box yMin] < [to_dbu $y1] || [$box yMax] > [to_dbu $y2] || [$box xMax] <= $left || [$box xMin] >= $right} continue
    set site [[$row getSite] getWidth]
    set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
    set x [expr {[$box xMin] + ((max($left, [$box xMin]) - [$box xMin] + $site - 1) / $site) * $site}]
    while {[llength $waiting]} {
      set inst [lindex $waiting 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > min($right, [$box xMax])} break
      set clear 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set x [expr {[$box xMin] + (([lindex $span 1] - [$box xMin] + $site - 1) / $site) * $site}]
          set clear 0
          break
        }
      }
      if {!$clear} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      set waiting [lrange $waiting 1 end]
      incr x $width
    }
  }
  if {[llength $waiting]} {
    utl::error FLW 904 "[llength $waiting] of [llength $members] cells for $patterns do not fit"
  }
  return [llength $members]
}
