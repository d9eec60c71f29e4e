# Stage: the branches of a metal-only ECO, routed in a scratch session from the edit's DEF with every other
# net held as special wiring. Only the routed paths leave it, in a file for the splice.
source flow/lib/common.tcl
source flow/lib/eco_wiring.tcl
set_thread_count 4
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]
set tech [$block getTech]
set units [$block getDbUnitsPerMicron]
set branch_layers {M2 M3 M4}
set margin [expr {20 * $units}]
set reach [expr {10 * $units}]
set pin_clearance [expr {round(0.5 * $units)}]
set anchor_tries 6
set anchor_options {}

# Changed nets and their joining pins
set changes {}
set new_iterms {}
foreach line [eco_wiring_read_lines $::env(ECO_CHANGES)] {
  lassign $line name pins
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_branch: no net $name" }
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "eco_branch: $pin is not on $name" }
    dict set new_iterms $iterm $name
  }
  dict set changes $name $pins
}
if {![dict size $changes]} { error "eco_branch: no changed net in $::env(ECO_CHANGES)" }

proc box_of {rects} {
  set box {}
  foreach rect $rects {
    lassign $rect - x1 y1 x2 y2
    if {![llength $box]} {
      set box [list $x1 $y1 $x2 $y2]
    } else {
      lassign $box bx1 by1 bx2 by2
      set box [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
    }
  }
  return $box
}

proc grow {box amount} {
  lassign $box x1 y1 x2 y2
  list [expr {$x1 - $amount}] [expr {$y1 - $amount}] [expr {$x2 + $amount}] [expr {$y2 + $amount}]
}

proc in_windows {box} {
  global windows
  lassign $box x1 y1 x2 y2
  foreach window $windows {
    lassign $window wx1 wy1 wx2 wy2
    if {$x1 <= $wx2 && $wx1 <= $x2 && $y1 <= $wy2 && $wy1 <= $y2} { return 1 }
  }
  return 0
}

# The anchor is a square of the wire's width on a candidate's centre line, at the point nearest the pin box
proc anchor_square {candidate pin_box} {
  lassign $candidate rect line
  lassign $rect layer x1 y1 x2 y2
  lassign $line lx1 ly1 lx2 ly2
  lassign $pin_box px1 py1 px2 py2
  set x [expr {min(max(($px1 + $px2) / 2, $lx1), $lx2)}]
  set y [expr {min(max(($py1 + $py2) / 2, $ly1), $ly2)}]
  set half [expr {min($x2 - $x1, $y2 - $y1) / 2}]
  list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}

# Old shapes of each changed net, and a window around each joining pin and the old shape nearest to it;
# a new net's window holds all its pins
set old_shapes {}
set anchor_rects {}
set windows {}
set new_nets {}
dict for {name pins} $changes {
  set net [$block findNet $name]
  set wire [$net getWire]
  set shapes [expr {$wire eq "NULL" ? {} : [eco_wiring_shapes $block [eco_wiring_decode $wire]]}]
  dict set old_shapes $name $shapes
  if {![llength $shapes]} {
    lappend new_nets $name
    set rects {}
    foreach iterm [$net getITerms] { lappend rects {*}[eco_wiring_pin_rects $iterm] }
    lappend windows [grow [box_of $rects] $margin]
    continue
  }
  # Candidates: each metal rectangle on M2 to M4 with its centre line, a segment's or a via's point
  set metal {}
  foreach shape $shapes {
    switch -- [lindex $shape 0] {
      segment {
        lassign $shape - - x1 y1 x2 y2
        set line [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
      }
      via {
        lassign $shape - - - - - x y
        set line [list $x $y $x $y]
      }
      patch continue
    }
    foreach rect [eco_wiring_shape_rects $block $shape] {
      if {[lindex $rect 0] in $branch_layers} { lappend metal [list $rect $line] }
    }
  }
  if {![llength $metal]} { error "eco_branch: $name has no wire on [join $branch_layers {, }]" }

  # An anchor beside an old pin would bring the branch onto that pin, which leaves the net in this session and
  # so reads as a short: shapes within pin_clearance of an old pin are no candidates while others remain
  set old_pin_boxes {}
  foreach iterm [$net getITerms] {
    set term_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[lsearch -exact $pins $term_name] >= 0} continue
    lappend old_pin_boxes [grow [box_of [eco_wiring_pin_rects $iterm]] $pin_clearance]
  }
  set clear {}
  foreach candidate $metal {
    lassign [lindex $candidate 0] - x1 y1 x2 y2
    set near 0
    foreach box $old_pin_boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} { set near 1 }
    }
    if {!$near} { lappend clear $candidate }
  }
  puts "eco_branch: $name has [llength $metal] shapes on [join $branch_layers {, }], [llength $clear] clear of its [llength $old_pin_boxes] old pins"
  if {[llength $clear]} { set metal $clear }

  # The anchor is a square of the wire's width on the centre line, at the point nearest the joining pin:
  # the router enters a terminal from its edge, so a whole segment would draw the branch to its far end
  set anchor_distance {}
  set options {}
  foreach pin $pins {
    set pin_box [box_of [eco_wiring_pin_rects [$block findITerm $pin]]]
    lassign $pin_box px1 py1 px2 py2
    set best {}
    set best_distance {}
    foreach candidate $metal {
      lassign [lindex $candidate 0] - x1 y1 x2 y2
      set distance [expr {max(0, max($x1 - $px2, $px1 - $x2)) + max(0, max($y1 - $py2, $py1 - $y2))}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    # other shapes, nearest first, are anchors to fall back on where the router cannot close a branch
    foreach candidate $metal {
      lassign [lindex $candidate 0] - x1 y1 x2 y2
      set distance [expr {max(0, max($x1 - $px2, $px1 - $x2)) + max(0, max($y1 - $py2, $py1 - $y2))}]
      lappend options [list $distance [anchor_square $candidate $pin_box]]
    }
    lassign $best rect line
    set square [anchor_square $best $pin_box]
    lassign $square layer x y
    set x [expr {($x + [lindex $square 3]) / 2}]
    set y [expr {($y + [lindex $square 4]) / 2}]
    lappend windows [grow [box_of [list [list - {*}$pin_box] $square]] $margin]
    if {$anchor_distance eq "" || $best_distance < $anchor_distance} {
      dict set anchor_rects $name $square
      set anchor_distance $best_distance
    }
    puts [format "eco_branch: %s joins %s, nearest shape on %s %.3f um away, anchor at (%.3f, %.3f)" $pin $name \
      $layer [expr {double($best_distance) / $units}] [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  set squares {}
  foreach option [lsort -integer -index 0 $options] {
    set square [lindex $option 1]
    if {[lsearch -exact $squares $square] < 0} { lappend squares $square }
    if {[llength $squares] == $anchor_tries} break
  }
  dict set anchor_options $name $squares
  foreach square $squares {
    foreach pin $pins {
      lappend windows [grow [box_of [list [list - {*}[box_of [eco_wiring_pin_rects [$block findITerm $pin]]]] $square]] $margin]
    }
  }
}

# Shapes as special wiring of their net. Rectangles that touch a pin in AVOID are left out, and a via that
# has one is held by its other metal rectangles alone.
proc hold_shapes {net shapes {avoid {}}} {
  global block tech
  set swire [odb::dbSWire_create $net ROUTED]
  set left_out 0
  foreach shape $shapes {
    set rects [eco_wiring_shape_rects $block $shape]
    set clear {}
    foreach rect $rects {
      set touch 0
      foreach pin_rect $avoid {
        if {[eco_wiring_rects_touch $rect $pin_rect]} { set touch 1; break }
      }
      if {!$touch && [[$tech findLayer [lindex $rect 0]] getType] eq "ROUTING"} { lappend clear $rect }
    }
    if {[lindex $shape 0] eq "via" && [llength $clear] == 2} {
      lassign $shape - kind name - - x y
      odb::dbSBox_create $swire [eco_wiring_via $block $kind $name] $x $y COREWIRE
      continue
    }
    if {[llength $clear] < [llength $rects]} { incr left_out }
    foreach rect $clear {
      lassign $rect layer x1 y1 x2 y2
      # The router reads a special box as a centre line and a width, and refuses odd sides both ways
      if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} { incr x2 }
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
    }
  }
  return $left_out
}

# Held nets: special, with all their shapes as special wires where any lies inside a window. A net cut at a
# window's edge would leave pieces under the minimum area, which the router reports.
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changes [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set rects {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend rects [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $rects] && [in_windows [grow [box_of $rects] $reach]]} {
      set shapes [eco_wiring_shapes $block [eco_wiring_decode $wire]]
      foreach shape $shapes {
        if {[in_windows [box_of [eco_wiring_shape_rects $block $shape]]]} {
          hold_shapes $net $shapes
          incr held_shapes [llength $shapes]
          break
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_branch: $held nets held, $held_shapes of their shapes inside [llength $windows] windows"

# The anchor terminal of a changed net on its option INDEX, in place of any earlier one
set anchor_count 0
proc make_anchor {name index} {
  global block tech anchors anchor_options anchor_count
  set net [$block findNet $name]
  if {[dict exists $anchors $name]} { odb::dbBTerm_destroy [dict get $anchors $name] }
  set anchor [odb::dbBTerm_create $net eco_anchor_[incr anchor_count]]
  $anchor setIoType INOUT
  set bpin [odb::dbBPin_create $anchor]
  lassign [lindex [dict get $anchor_options $name] $index] layer x1 y1 x2 y2
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  dict set anchors $name $anchor
  return $layer
}

# Changed nets: the old shapes become the net's own special wiring, so they are fixed and no obstacle to it,
# the old pins that they reach leave, and one anchor terminal on the old shape nearest the joining pins stands
# in for them. The router takes each box of a terminal as a piece to be wired, so the anchor has one box.
set anchors {}
dict for {name pins} $changes {
  set net [$block findNet $name]
  set shapes [dict get $old_shapes $name]
  if {![llength $shapes]} continue
  set old_terms {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    if {![dict exists $new_iterms $term]} { lappend old_terms $term }
  }
  set left {}
  foreach part [eco_wiring_components $block $shapes $old_terms] {
    lassign $part terms shape_ids
    if {![llength $shape_ids]} continue
    foreach term_name $terms {
      set term [$block findITerm $term_name]
      if {$term eq "NULL"} { set term [$block findBTerm $term_name] }
      lappend left $term [eco_wiring_pin_rects $term]
    }
  }
  # Old shapes on a pin that leaves would short it once it has no net, and break the minimum area there
  set avoid {}
  foreach {term pin_rects} $left {
    $term disconnect
    lappend avoid {*}$pin_rects
  }
  odb::dbWire_destroy [$net getWire]
  set trimmed [hold_shapes $net $shapes $avoid]
  set layer [make_anchor $name 0]
  puts "eco_branch: $name held with [llength $shapes] shapes ($trimmed trimmed at pins), anchor on $layer, [expr {[llength $left] / 2}] old pins left out"
}

# Route of the changed nets alone
set_routing_layers -signal [lindex $branch_layers 0]-[lindex $branch_layers end] \
  -clock [lindex $branch_layers 0]-[lindex $branch_layers end]
file mkdir $results/reports
set drc_report $results/reports/eco_branch.drc.rpt
set tried {}
for {set attempt 1} {1} {incr attempt} {
  file delete -force $drc_report
  global_route
  detailed_route -output_drc $drc_report -bottom_routing_layer [lindex $branch_layers 0] \
    -top_routing_layer [lindex $branch_layers end]

  # Nets that the router left unrouted or that its markers name take their next anchor, and all are routed again
  set failing {}
  dict for {name pins} $changes {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend failing $name }
  }
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    foreach {- name} [regexp -all -inline -line {srcs:.*?\mnet:(\S+)} [read $report]] {
      set name [string map {\\ {}} $name]
      if {[dict exists $changes $name] && [lsearch -exact $failing $name] < 0} { lappend failing $name }
    }
    close $report
  }
  set movable {}
  foreach name $failing {
    if {![dict exists $anchors $name]} continue
    set next [expr {[dict exists $tried $name] ? [dict get $tried $name] + 1 : 1}]
    if {$next < [llength [dict get $anchor_options $name]]} { lappend movable $name $next }
  }
  if {![llength $failing] || ![llength $movable]} break
  puts "eco_branch: attempt $attempt leaves [join $failing {, }]; next anchors for [join [dict keys $movable] {, }]"
  foreach {name next} $movable {
    dict set tried $name $next
    make_anchor $name $next
  }
  dict for {name pins} $changes {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# Each changed net must be whole by its wiring alone, the anchor not counted: every joining pin meets the old
# shapes (a new net: the other pins), and no branch shape is left on its own
set failures {}
set length 0
set channel [open $::env(ECO_BRANCHES) w]
dict for {name pins} $changes {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend failures "$name is not routed"
    continue
  }
  set paths [eco_wiring_uncovered $block [eco_wiring_decode $wire] [dict get $old_shapes $name]]
  set shapes [eco_wiring_shapes $block $paths]
  set old_count [llength [dict get $old_shapes $name]]
  set parts [eco_wiring_components $block [concat [dict get $old_shapes $name] $shapes] [$net getITerms]]
  set pin_parts 0
  foreach part $parts {
    lassign $part terms shape_ids
    set old [llength [lsearch -all -integer -exact -inline -not [lmap id $shape_ids { expr {$id < $old_count} }] 0]]
    if {[llength $terms]} { incr pin_parts }
    if {$old_count && [llength $terms] && !$old} {
      lappend failures "$name leaves [join $terms {, }] off its old wiring"
    }
    if {![llength $terms] && !$old && [llength $shape_ids]} {
      lappend failures "$name has [llength $shape_ids] branch shapes on no pin"
    }
  }
  if {!$old_count && $pin_parts != 1} { lappend failures "$name is open: its pins lie in $pin_parts parts" }
  set branch_length 0
  foreach shape $shapes { incr branch_length [eco_wiring_shape_length $shape] }
  incr length $branch_length
  puts [format "eco_branch: %s gets %d shapes, %.3f um" $name [llength $shapes] [expr {double($branch_length) / $units}]]
  puts $channel [list $name $paths]
}
close $channel

# The router's own markers
if {![file exists $drc_report]} { error "eco_branch: the router wrote no report $drc_report" }
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations} { lappend failures "$violations violations in $drc_report" }

set pin_count [dict size $new_iterms]
puts [format "eco_branch: %d nets (%d new), %d new pins, %.3f um of branches, %d violations" [dict size $changes] \
  [llength $new_nets] $pin_count [expr {double($length) / $units}] $violations]
if {[llength $failures]} { error "eco_branch: [join $failures {; }]" }
