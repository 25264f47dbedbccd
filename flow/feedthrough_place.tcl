# ============================================================================
# feedthrough_place.tcl: feedthrough repeaters between their pins
# ============================================================================
# Sourced by global placement at a level that sets fixed_pins. Each repeater
# drives one far bus bit of the top on from its input pin to its output pin,
# which stand side by side, so it is fixed on the free sites nearest to the
# middle of the pair. Its nets are held, so that no repair adds a buffer or a
# hold cell to an arc that the top's budget times as one buffer.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Rows and the sites already taken
# ----------------------------------------------------------------------------
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [[$row getSite] getWidth]
  lappend rows [list $y $x [$row getSiteCount] [$row getOrient] $site_width]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Taken sites by row origin: site index -> 1
set taken [dict create]
proc take {row_y first count} {
  global taken
  for {set site $first} {$site < $first + $count} {incr site} {
    dict set taken $row_y,$site 1
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row $rows {
    lassign $row row_y row_x count orient site_width
    if {[$box yMin] >= $row_y + $row_height || [$box yMax] <= $row_y} continue
    set first [expr {([$box xMin] - $row_x) / $site_width}]
    set last  [expr {([$box xMax] - $row_x + $site_width - 1) / $site_width}]
    take $row_y $first [expr {$last - $first}]
  }
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
proc port_centre {net} {
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "feedthrough: net [$net getName] has no port"
}

set placed 0
foreach inst [$block getInsts] {
  if {![string match *u_ft_?.u_buffer [$inst getName]]} continue
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  lassign [port_centre $input] in_x in_y
  lassign [port_centre $output] out_x out_y
  set target_x [expr {($in_x + $out_x) / 2}]
  set target_y [expr {($in_y + $out_y) / 2}]
  set width    [[$inst getMaster] getWidth]

  # Nearest row first, then the free span nearest to the target in it
  set best ""
  set best_cost 1e30
  foreach row $rows {
    lassign $row row_y row_x count orient site_width
    set dy [expr {abs($row_y + $row_height / 2 - $target_y)}]
    if {$dy > 4 * $row_height} continue
    set sites  [expr {($width + $site_width - 1) / $site_width}]
    set centre [expr {int(($target_x - $width / 2 - $row_x) / $site_width)}]
    for {set step 0} {$step < 200} {incr step} {
      set first [expr {$centre + (($step % 2) ? -(($step + 1) / 2) : ($step / 2))}]
      if {$first < 1 || $first + $sites + 1 > $count} continue
      set free 1
      for {set site [expr {$first - 1}]} {$site <= $first + $sites} {incr site} {
        if {[dict exists $taken $row_y,$site]} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set cost [expr {$dy + abs($row_x + $first * $site_width + $width / 2 - $target_x)}]
      if {$cost < $best_cost} {
        set best [list $row_y $row_x $first $sites $orient $site_width]
        set best_cost $cost
      }
      break
    }
  }
  if {$best eq ""} {
    error "feedthrough: no free site near [$inst getName]"
  }
  lassign $best row_y row_x first sites orient site_width
  take $row_y $first $sites
  $inst setOrient $orient
  $inst setLocation [expr {$row_x + $first * $site_width}] $row_y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  $input setDoNotTouch 1
  $output setDoNotTouch 1
  incr placed
}
if {$placed == 0} {
  error "feedthrough: no repeater found"
}
puts "feedthrough: $placed repeaters fixed between their pins"
