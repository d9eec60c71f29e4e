# Wiring of a metal-only ECO: stubs of leaving pins, branches to joining pins, and the splice
#
# A wire is handled as its list of paths, each {LAYER TYPE RULE ELEMENTS}, where RULE is the name of a
# non-default rule or empty and each element is one of {point X Y}, {point X Y EXTENSION}, {via NAME},
# {techvia NAME} and {rect X1 Y1 X2 Y2}. The router writes one shape to a path, so a path that is kept is
# written back exactly as it was read.

set eco_wiring_new_pins {}

# Opcodes of the wire decoder by name
set eco_wiring_opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set eco_wiring_opcodes [set ::odb::dbWireDecoder_$name] $name
}

proc eco_wiring_decode {wire} {
  global eco_wiring_opcodes
  set paths {}
  set path {}
  set rect_index 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while 1 {
    set op [dict get $eco_wiring_opcodes [$decoder next]]
    switch -- $op {
      END_DECODE break
      PATH {
        if {[llength $path]} { lappend paths $path }
        set path [list [[$decoder getLayer] getName] [$decoder getWireType] "" {}]
      }
      RULE {
        lset path 2 [[[$decoder getRule] getNonDefaultRule] getName]
      }
      POINT {
        lassign [$decoder getPoint] x y
        set elements [lindex $path 3]
        lappend elements [list point $x $y]
        lset path 3 $elements
      }
      POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        set elements [lindex $path 3]
        lappend elements [list point $x $y $extension]
        lset path 3 $elements
      }
      VIA - TECH_VIA {
        set via [expr {$op eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        set elements [lindex $path 3]
        lappend elements [list [expr {$op eq "VIA" ? "via" : "techvia"}] [$via getName]]
        lset path 3 $elements
      }
      RECT {
        # The decoder's getRect returns nothing in Tcl, so the offsets are read from the wire's own data
        if {![info exists rects]} { set rects [eco_wiring_raw_rects $wire] }
        set elements [lindex $path 3]
        lappend elements [list rect {*}[lindex $rects $rect_index]]
        incr rect_index
        lset path 3 $elements
      }
      default {
        error "eco_wiring: wire opcode $op is not handled"
      }
    }
  }
  if {[llength $path]} { lappend paths $path }
  return $paths
}

# Offsets of each patch, in order: opcode 14 of the wire's data, with three operands after it
proc eco_wiring_raw_rects {wire} {
  set rects {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} continue
    set rect {}
    for {set offset 0} {$offset < 4} {incr offset} { lappend rect [$wire getData [expr {$index + $offset}]] }
    lappend rects $rect
    incr index 3
  }
  return $rects
}

proc eco_wiring_layer_rule {block layer rule} {
  if {$rule eq ""} { return "" }
  set ndr [$block findNonDefaultRule $rule]
  if {$ndr eq "NULL"} { set ndr [[$block getTech] findNonDefaultRule $rule] }
  if {$ndr eq "NULL"} { error "eco_wiring: no non-default rule $rule" }
  set layer_rule [$ndr getLayerRule $layer]
  if {$layer_rule eq "NULL"} { error "eco_wiring: rule $rule has no [$layer getName]" }
  return $layer_rule
}

proc eco_wiring_encode {encoder block paths} {
  set tech [$block getTech]
  foreach path $paths {
    lassign $path layer_name type rule elements
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "eco_wiring: no layer $layer_name" }
    if {$rule eq ""} {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type [eco_wiring_layer_rule $block $layer $rule]
    }
    foreach element $elements {
      switch -- [lindex $element 0] {
        point {
          if {[llength $element] == 4} {
            $encoder addPoint {*}[lrange $element 1 3]
          } else {
            $encoder addPoint {*}[lrange $element 1 2]
          }
        }
        via {
          set via [$block findVia [lindex $element 1]]
          if {$via eq "NULL"} { error "eco_wiring: no via [lindex $element 1]" }
          $encoder addVia $via
        }
        techvia {
          set via [$tech findVia [lindex $element 1]]
          if {$via eq "NULL"} { error "eco_wiring: no via [lindex $element 1]" }
          $encoder addTechVia $via
        }
        rect { $encoder addRect {*}[lrange $element 1 4] }
      }
    }
  }
}

proc eco_wiring_via {block kind name} {
  if {$kind eq "via"} { return [$block findVia $name] }
  [$block getTech] findVia $name
}

# Shapes of a wire: {segment LAYER X1 Y1 X2 Y2 EXTENSION1 EXTENSION2 WIDTH PATH}, {via KIND NAME BOTTOM TOP
# X Y FROM PATH} with FROM the layer that the path leaves, and {patch LAYER X1 Y1 X2 Y2 X Y PATH} around the
# point X Y; an extension of -1 is the default one
proc eco_wiring_shapes {block paths} {
  set tech [$block getTech]
  set shapes {}
  set index 0
  foreach path $paths {
    lassign $path layer_name type rule elements
    set layer [$tech findLayer $layer_name]
    set width [expr {$rule eq "" ? [$layer getWidth] : [[eco_wiring_layer_rule $block $layer $rule] getWidth]}]
    set point {}
    foreach element $elements {
      switch -- [lindex $element 0] {
        point {
          lassign $element - x y extension
          if {$extension eq ""} { set extension -1 }
          if {[llength $point]} {
            lassign $point px py pextension
            lappend shapes [list segment $layer_name $px $py $x $y $pextension $extension $width $index]
          }
          set point [list $x $y $extension]
        }
        via - techvia {
          lassign $element kind name
          set via [eco_wiring_via $block $kind $name]
          set bottom [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
          lassign $point x y
          lappend shapes [list via $kind $name $bottom $top $x $y $layer_name $index]
          set layer_name [expr {$layer_name eq $bottom ? $top : $bottom}]
          set layer [$tech findLayer $layer_name]
          set width [expr {$rule eq "" ? [$layer getWidth] : [[eco_wiring_layer_rule $block $layer $rule] getWidth]}]
          set point [list $x $y -1]
        }
        rect {
          lassign $element - x1 y1 x2 y2
          lassign $point x y
          lappend shapes [list patch $layer_name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $x $y $index]
        }
      }
    }
    incr index
  }
  return $shapes
}

# Rectangles of a shape: {LAYER X1 Y1 X2 Y2} on its metal layers and, for a via, its cut layer
proc eco_wiring_shape_rects {block shape} {
  switch -- [lindex $shape 0] {
    segment {
      lassign $shape - layer x1 y1 x2 y2 extension1 extension2 width
      set half [expr {$width / 2}]
      if {$extension1 < 0} { set extension1 $half }
      if {$extension2 < 0} { set extension2 $half }
      if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $extension2 $x1 $y1 $extension1] x1 y1 extension1 x2 y2 extension2
      }
      if {$y1 == $y2} {
        return [list [list $layer [expr {$x1 - $extension1}] [expr {$y1 - $half}] [expr {$x2 + $extension2}] [expr {$y1 + $half}]]]
      }
      return [list [list $layer [expr {$x1 - $half}] [expr {$y1 - $extension1}] [expr {$x1 + $half}] [expr {$y2 + $extension2}]]]
    }
    via {
      lassign $shape - kind name bottom top x y
      set rects {}
      foreach box [[eco_wiring_via $block $kind $name] getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      return $rects
    }
    patch {
      return [list [lrange $shape 1 5]]
    }
  }
}

proc eco_wiring_shape_length {shape} {
  if {[lindex $shape 0] ne "segment"} { return 0 }
  lassign $shape - - x1 y1 x2 y2
  expr {abs($x2 - $x1) + abs($y2 - $y1)}
}

# Pin shapes of an iterm or bterm, {LAYER X1 Y1 X2 Y2} on routing layers
proc eco_wiring_pin_rects {term} {
  set rects {}
  if {[string match *_p_odb__dbITerm $term]} {
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] ne "ROUTING"} continue
      lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  } else {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rects
}

proc eco_wiring_term_name {term} {
  if {[string match *_p_odb__dbITerm $term]} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [$term getName]
}

proc eco_wiring_rects_touch {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc eco_wiring_point_in {layer x y rect} {
  lassign $rect rect_layer x1 y1 x2 y2
  expr {$layer eq $rect_layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

# Stub of a leaving pin. The wire is taken as a graph whose nodes are segment ends, via ends and points where
# a shape meets a segment's middle, with segments split at those points. From each node on the pin that ends
# a single edge, edges are removed up to the first node with three or more edges, a node on another pin, or a
# dead end. A pin that the wire passes through keeps it. Must be called while the iterm is still on its net.
# Whether a shape lies on the layers a metal-only change may redraw: M2 to M4 and the vias V1 to V3
proc eco_wiring_removable {shape} {
  switch -- [lindex $shape 0] {
    segment { return [expr {[lindex $shape 1] in {M2 M3 M4}}] }
    via { return [expr {[lindex $shape 3] in {M1 M2 M3} && [lindex $shape 4] in {M2 M3 M4}}] }
    patch { return [expr {[lindex $shape 1] in {M2 M3 M4}}] }
  }
  return 0
}

proc eco_wiring_drop_stub {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "eco_wiring_drop_stub: [eco_wiring_term_name $iterm] is on no net" }
  set block [$net getBlock]
  set units [$block getDbUnitsPerMicron]
  set name [eco_wiring_term_name $iterm]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "eco_wiring: $name leaves [$net getName], which has no wire"
    return {0 0.0}
  }
  set paths [eco_wiring_decode $wire]
  set shapes [eco_wiring_shapes $block $paths]

  # The net keeps no wire without another pin, but for what lies on layers that the change may not touch
  set others [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
  if {$others == 0} {
    set length 0
    set kept_shapes {}
    set index 0
    foreach shape $shapes {
      if {[eco_wiring_removable $shape]} {
        incr length [eco_wiring_shape_length $shape]
      } elseif {[lindex $shape 0] ne "patch"} {
        lappend kept_shapes $index
      }
      incr index
    }
    if {[llength $kept_shapes]} { error "eco_wiring_drop_stub: the last pin of [$net getName] has wire beyond M2 to M4" }
    odb::dbWire_destroy $wire
    set result [list [llength $shapes] [expr {double($length) / $units}]]
    puts "eco_wiring: $name leaves [$net getName], its last pin: [lindex $result 0] shapes, [format %.3f [lindex $result 1]] um removed"
    return $result
  }

  # Pin shapes
  set own [eco_wiring_pin_rects $iterm]
  set foreign {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    if {$term eq $iterm} continue
    lappend foreign {*}[eco_wiring_pin_rects $term]
  }

  # Nodes
  set nodes {}
  foreach shape $shapes {
    switch -- [lindex $shape 0] {
      segment {
        lassign $shape - layer x1 y1 x2 y2
        dict set nodes "$layer $x1 $y1" 1
        dict set nodes "$layer $x2 $y2" 1
      }
      via {
        lassign $shape - - - bottom top x y
        dict set nodes "$bottom $x $y" 1
        dict set nodes "$top $x $y" 1
      }
    }
  }
  # A segment that crosses a pin without ending on it gets a node inside the pin
  foreach shape $shapes {
    if {[lindex $shape 0] ne "segment"} continue
    lassign $shape - layer x1 y1 x2 y2
    foreach rect [concat $own $foreign] {
      lassign $rect rect_layer rx1 ry1 rx2 ry2
      if {$rect_layer ne $layer} continue
      if {[eco_wiring_point_in $layer $x1 $y1 $rect] || [eco_wiring_point_in $layer $x2 $y2 $rect]} continue
      if {$y1 == $y2 && $y1 >= $ry1 && $y1 <= $ry2} {
        set low [expr {max(min($x1, $x2), $rx1)}]
        set high [expr {min(max($x1, $x2), $rx2)}]
        if {$low <= $high} { dict set nodes "$layer [expr {($low + $high) / 2}] $y1" 1 }
      } elseif {$x1 == $x2 && $x1 >= $rx1 && $x1 <= $rx2} {
        set low [expr {max(min($y1, $y2), $ry1)}]
        set high [expr {min(max($y1, $y2), $ry2)}]
        if {$low <= $high} { dict set nodes "$layer $x1 [expr {($low + $high) / 2}]" 1 }
      }
    }
  }

  # Edges, segments split at the nodes on them: {A B SHAPE FROM TO}
  set by_layer {}
  foreach node [dict keys $nodes] { dict lappend by_layer [lindex $node 0] [lrange $node 1 2] }
  set edges {}
  set index 0
  foreach shape $shapes {
    switch -- [lindex $shape 0] {
      segment {
        lassign $shape - layer x1 y1 x2 y2
        set horizontal [expr {$y1 == $y2}]
        set low [expr {$horizontal ? min($x1, $x2) : min($y1, $y2)}]
        set high [expr {$horizontal ? max($x1, $x2) : max($y1, $y2)}]
        set stops [list $low $high]
        foreach point [dict get $by_layer $layer] {
          lassign $point x y
          if {$horizontal && $y == $y1 && $x > $low && $x < $high} { lappend stops $x }
          if {!$horizontal && $x == $x1 && $y > $low && $y < $high} { lappend stops $y }
        }
        set stops [lsort -integer -unique $stops]
        for {set i 0} {$i + 1 < [llength $stops]} {incr i} {
          set from [lindex $stops $i]
          set to [lindex $stops [expr {$i + 1}]]
          if {$horizontal} {
            lappend edges [list "$layer $from $y1" "$layer $to $y1" $index $from $to]
          } else {
            lappend edges [list "$layer $x1 $from" "$layer $x1 $to" $index $from $to]
          }
        }
        if {[llength $stops] == 1} {
          lappend edges [list "$layer $x1 $y1" "$layer $x2 $y2" $index $low $high]
        }
      }
      via {
        lassign $shape - - - bottom top x y
        lappend edges [list "$bottom $x $y" "$top $x $y" $index {} {}]
      }
    }
    incr index
  }
  set adjacent {}
  set edge_index 0
  foreach edge $edges {
    dict lappend adjacent [lindex $edge 0] $edge_index
    dict lappend adjacent [lindex $edge 1] $edge_index
    incr edge_index
  }

  # Nodes on the leaving pin and on the others
  set starts {}
  set stops {}
  foreach node [dict keys $adjacent] {
    lassign $node layer x y
    foreach rect $own {
      if {[eco_wiring_point_in $layer $x $y $rect]} { lappend starts $node; break }
    }
    foreach rect $foreign {
      if {[eco_wiring_point_in $layer $x $y $rect]} { dict set stops $node 1; break }
    }
  }
  if {![llength $starts]} {
    puts "eco_wiring: $name leaves [$net getName], whose wire does not reach it: nothing removed"
    return {0 0.0}
  }

  # Walk from the pin
  set removed {}
  foreach start $starts {
    if {[dict exists $stops $start] || [llength [dict get $adjacent $start]] != 1} continue
    set node $start
    set previous -1
    set last_removed -1
    while 1 {
      set next_edges [lsearch -all -inline -not -exact [dict get $adjacent $node] $previous]
      if {$node ne $start && ([llength $next_edges] != 1 || [dict exists $stops $node] || [lsearch -exact $starts $node] >= 0)} break
      if {![llength $next_edges]} break
      set previous [lindex $next_edges 0]
      if {[dict exists $removed $previous]} break
      # The stub stops below V4 and above M1, whose masks the change keeps. The wire the kept via lands on
      # stays too, or its remnant would be under the minimum area.
      if {![eco_wiring_removable [lindex $shapes [lindex [lindex $edges $previous] 2]]]} {
        if {$last_removed >= 0 && [lindex [lindex $shapes [lindex [lindex $edges $last_removed] 2]] 0] eq "segment"} {
          dict unset removed $last_removed
        }
        break
      }
      dict set removed $previous 1
      set last_removed $previous
      set edge [lindex $edges $previous]
      set node [expr {[lindex $edge 0] eq $node ? [lindex $edge 1] : [lindex $edge 0]}]
    }
  }
  foreach start $starts {
    set first [dict get $adjacent $start]
    if {[llength $first] == 1 && ![dict exists $stops $start] && ![dict exists $removed [lindex $first 0]]} {
      error "eco_wiring_drop_stub: the stub of $name starts on a layer that the change keeps"
    }
  }
  if {![dict size $removed]} {
    puts "eco_wiring: $name leaves [$net getName], whose wire runs on through the pin: nothing removed"
    return {0 0.0}
  }

  # What is left of each shape: whole, gone, or a segment cut back to its kept span
  set kept_spans {}
  set alive {}
  set edge_index 0
  foreach edge $edges {
    lassign $edge a b shape from to
    if {![dict exists $removed $edge_index]} {
      dict set alive $shape 1
      if {$from ne ""} { dict lappend kept_spans $shape [list $from $to] }
    }
    incr edge_index
  }
  set gone {}
  set cut {}
  set length 0
  set index 0
  foreach shape $shapes {
    switch -- [lindex $shape 0] {
      segment {
        set spans [expr {[dict exists $kept_spans $index] ? [dict get $kept_spans $index] : {}}]
        set total [eco_wiring_shape_length $shape]
        set left 0
        foreach span $spans { incr left [expr {[lindex $span 1] - [lindex $span 0]}] }
        if {![dict exists $alive $index]} {
          dict set gone $index 1
          incr length $total
        } elseif {$left < $total} {
          dict set cut $index [eco_wiring_merge_spans $spans]
          incr length [expr {$total - $left}]
        }
      }
      via {
        if {![dict exists $alive $index]} { dict set gone $index 1 }
      }
    }
    incr index
  }
  # A patch goes with its point when every shape there has gone
  set index 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "patch"} {
      lassign $shape - layer - - - - x y
      set node "$layer $x $y"
      set live 0
      if {[dict exists $adjacent $node]} {
        foreach edge_id [dict get $adjacent $node] {
          if {![dict exists $removed $edge_id]} { set live 1 }
        }
      }
      if {!$live} { dict set gone $index 1 }
    }
    incr index
  }

  # The wire again, kept paths as they were read
  set new_paths {}
  set path_index 0
  foreach path $paths {
    set path_shapes [lsearch -all -exact -index end $shapes $path_index]
    set changed 0
    foreach shape_index $path_shapes {
      if {[dict exists $gone $shape_index] || [dict exists $cut $shape_index]} { set changed 1 }
    }
    if {!$changed} {
      lappend new_paths $path
    } else {
      foreach shape_index $path_shapes {
        if {[dict exists $gone $shape_index]} continue
        lappend new_paths {*}[eco_wiring_shape_path $path [lindex $shapes $shape_index] \
          [expr {[dict exists $cut $shape_index] ? [dict get $cut $shape_index] : {}}]]
      }
    }
    incr path_index
  }
  # The encoder leaves a wire as it was when given no path
  if {[llength $new_paths]} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    eco_wiring_encode $encoder $block $new_paths
    $encoder end
  } else {
    odb::dbWire_destroy $wire
  }
  set result [list [expr {[dict size $gone] + [dict size $cut]}] [expr {double($length) / $units}]]
  puts "eco_wiring: $name leaves [$net getName]: [dict size $gone] shapes removed, [dict size $cut] cut back, [format %.3f [lindex $result 1]] um"
  return $result
}

proc eco_wiring_merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {[llength $merged] && [lindex $merged end 1] >= $from} {
      lset merged end 1 [expr {max([lindex $merged end 1], $to)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# Paths of one shape of a path that loses part of its wire; a segment cut back to SPANS keeps its own
# extension only at an end that stays
proc eco_wiring_shape_path {path shape spans} {
  lassign $path layer type rule
  switch -- [lindex $shape 0] {
    segment {
      lassign $shape - layer x1 y1 x2 y2 extension1 extension2
      set horizontal [expr {$y1 == $y2}]
      if {![llength $spans]} { set spans [list [list [expr {$horizontal ? min($x1, $x2) : min($y1, $y2)}] [expr {$horizontal ? max($x1, $x2) : max($y1, $y2)}]]] }
      set result {}
      foreach span $spans {
        set elements {}
        foreach value $span {
          set x [expr {$horizontal ? $value : $x1}]
          set y [expr {$horizontal ? $y1 : $value}]
          set extension -1
          if {$x == $x1 && $y == $y1} { set extension $extension1 }
          if {$x == $x2 && $y == $y2} { set extension $extension2 }
          lappend elements [expr {$extension < 0 ? [list point $x $y] : [list point $x $y $extension]}]
        }
        lappend result [list $layer $type $rule $elements]
      }
      return $result
    }
    via {
      lassign $shape - kind name bottom top x y from
      return [list [list $from $type $rule [list [list point $x $y] [list $kind $name]]]]
    }
    patch {
      lassign $shape - patch_layer x1 y1 x2 y2 x y
      return [list [list $patch_layer $type $rule [list [list point $x $y] [list rect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]]]]
    }
  }
}

# Connected parts of a net's wiring and pins. Shapes join where an end of one (a segment's end, a via's
# point on either layer, the point of a patch) lies on the other's centre line or point, as the router's
# own wiring check has it: wires that merely overlap count as open there. A pin joins a shape with an end
# inside it, or a segment that crosses it. EXTRA is a list of {NAME RECTS} counted as pins.
# Returns {{PINS SHAPES} ...}.
proc eco_wiring_components {block shapes terms {extra {}}} {
  set ends {}
  set lines {}
  foreach shape $shapes {
    switch -- [lindex $shape 0] {
      segment {
        lassign $shape - layer x1 y1 x2 y2
        lappend ends [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
        lappend lines [list [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]]
      }
      via {
        lassign $shape - - - bottom top x y
        lappend ends [list [list $bottom $x $y] [list $top $x $y]]
        lappend lines [list [list $bottom $x $y $x $y] [list $top $x $y $x $y]]
      }
      patch {
        lassign $shape - layer - - - - x y
        lappend ends [list [list $layer $x $y]]
        lappend lines [list [list $layer $x $y $x $y]]
      }
    }
  }
  set shape_count [llength $shapes]
  set pins {}
  set names {}
  foreach term $terms {
    lappend pins [eco_wiring_pin_rects $term]
    lappend names [eco_wiring_term_name $term]
  }
  foreach item $extra {
    lappend pins [lindex $item 1]
    lappend names [lindex $item 0]
  }
  set count [expr {$shape_count + [llength $pins]}]
  for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
  for {set i 0} {$i < $shape_count} {incr i} {
    for {set j 0} {$j < $count} {incr j} {
      if {$j == $i || ($j < $shape_count && $j < $i)} continue
      if {$j < $shape_count} {
        set join [expr {[eco_wiring_ends_on [lindex $ends $i] [lindex $lines $j]] || [eco_wiring_ends_on [lindex $ends $j] [lindex $lines $i]]}]
      } else {
        set pin_rects [lindex $pins [expr {$j - $shape_count}]]
        set join [expr {[eco_wiring_ends_on [lindex $ends $i] $pin_rects] || [eco_wiring_ends_on $pin_rects [lindex $lines $i] 1]}]
      }
      if {!$join} continue
      set root_i [eco_wiring_root parent $i]
      set root_j [eco_wiring_root parent $j]
      if {$root_i != $root_j} { set parent($root_i) $root_j }
    }
  }
  set parts {}
  for {set i 0} {$i < $count} {incr i} {
    set root [eco_wiring_root parent $i]
    if {![dict exists $parts $root]} { dict set parts $root {{} {}} }
    set part [dict get $parts $root]
    if {$i < $shape_count} {
      lset part 1 [concat [lindex $part 1] $i]
    } else {
      lset part 0 [concat [lindex $part 0] [list [lindex $names [expr {$i - $shape_count}]]]]
    }
    dict set parts $root $part
  }
  dict values $parts
}

# Whether a point {LAYER X Y} of POINTS lies in a rectangle {LAYER X1 Y1 X2 Y2} of RECTS; with CROSS set,
# POINTS are pin rectangles and RECTS centre lines, and any overlap counts
proc eco_wiring_ends_on {points rects {cross 0}} {
  foreach point $points {
    if {$cross} {
      lassign $point layer px1 py1 px2 py2
    } else {
      lassign $point layer px1 py1
      set px2 $px1
      set py2 $py1
    }
    foreach rect $rects {
      lassign $rect rect_layer x1 y1 x2 y2
      if {$rect_layer eq $layer && $px1 <= $x2 && $x1 <= $px2 && $py1 <= $y2 && $y1 <= $py2} { return 1 }
    }
  }
  return 0
}

proc eco_wiring_root {parent_name i} {
  upvar $parent_name parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

# Opens of a net: pins outside the part that holds most pins, and shapes in parts with no pin
proc eco_wiring_opens {net {extra {}}} {
  set block [$net getBlock]
  set wire [$net getWire]
  set shapes [expr {$wire eq "NULL" ? {} : [eco_wiring_shapes $block [eco_wiring_decode $wire]]}]
  set parts [eco_wiring_components $block $shapes [concat [$net getITerms] [$net getBTerms]] $extra]
  set parts [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 0]] - [llength [lindex $b 0]]}}}} $parts]
  set apart {}
  set floating 0
  foreach part [lrange $parts 1 end] {
    lassign $part pins shape_ids
    lappend apart {*}$pins
    if {![llength $pins]} { incr floating [llength $shape_ids] }
  }
  list $apart $floating
}

# Pins that join a net, noted by the edit after each connect
proc eco_wiring_note_new_pin {iterm} {
  global eco_wiring_new_pins
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "eco_wiring_note_new_pin: [eco_wiring_term_name $iterm] is on no net" }
  dict lappend eco_wiring_new_pins [$net getName] [eco_wiring_term_name $iterm]
}

# The change list for the branch session: one line {NET PINS} for each net that gains pins. NETS is a dict of
# net name to "instance/pin" names, or a list of nets whose pins were noted; empty means every noted net.
proc eco_wiring_write_changes {file {nets {}}} {
  global eco_wiring_new_pins
  if {![llength $nets]} {
    set changes $eco_wiring_new_pins
  } elseif {[string match *_p_odb__dbNet [lindex $nets 0]]} {
    set changes {}
    foreach net $nets {
      set name [$net getName]
      if {![dict exists $eco_wiring_new_pins $name]} { error "eco_wiring_write_changes: no pin was noted on $name" }
      dict set changes $name [dict get $eco_wiring_new_pins $name]
    }
  } else {
    set changes $nets
  }
  set block [ord::get_db_block]
  set channel [open $file w]
  set pin_count 0
  dict for {name pins} $changes {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_wiring_write_changes: no net $name" }
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "eco_wiring_write_changes: $pin is not on $name" }
      incr pin_count
    }
    puts $channel [list $name $pins]
  }
  close $channel
  puts "eco_wiring: [dict size $changes] changed nets, $pin_count new pins written to $file"
}

proc eco_wiring_read_lines {file} {
  set channel [open $file]
  set lines {}
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} { lappend lines $line }
  }
  close $channel
  return $lines
}

# Branch paths from the branch session added to each net's wire behind the paths it has; a net without a wire
# gets one. Nothing may lie above TOP_LAYER.
proc eco_wiring_splice {file {top_layer M4}} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set units [$block getDbUnitsPerMicron]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set nets 0
  set length 0
  set shape_count 0
  foreach line [eco_wiring_read_lines $file] {
    lassign $line name paths
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_wiring_splice: no net $name" }
    set shapes [eco_wiring_shapes $block $paths]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        set layers [lrange $shape 3 4]
      } else {
        set layers [list [lindex $shape 1]]
      }
      foreach layer $layers {
        if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
          error "eco_wiring_splice: a branch of $name reaches $layer, above $top_layer"
        }
      }
      incr length [eco_wiring_shape_length $shape]
    }
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
      set wire [odb::dbWire_create $net]
      $encoder begin $wire
    } else {
      $encoder append $wire
    }
    eco_wiring_encode $encoder $block $paths
    $encoder end
    incr nets
    incr shape_count [llength $shapes]
  }
  puts "eco_wiring: spliced $shape_count shapes on $nets nets, [format %.3f [expr {double($length) / $units}]] um"
  list $nets $shape_count [expr {double($length) / $units}]
}

# Branch paths less what the old shapes of the net already hold: a via that an old one repeats, a patch
# inside old metal, and the part of a segment that runs along the centre line of an old segment at least as
# wide. A segment cut back ends on that centre line, where the router's wiring check sees the joint.
proc eco_wiring_uncovered {block paths old_shapes} {
  set old_rects {}
  set old_vias {}
  set old_lines {}
  foreach shape $old_shapes {
    foreach rect [eco_wiring_shape_rects $block $shape] { dict lappend old_rects [lindex $rect 0] $rect }
    switch -- [lindex $shape 0] {
      via { dict set old_vias [lrange $shape 2 6] 1 }
      segment { dict lappend old_lines [lindex $shape 1] [lrange $shape 2 5] [lindex $shape 8] }
    }
  }
  set result {}
  set index 0
  set shapes [eco_wiring_shapes $block $paths]
  foreach path $paths {
    set kept {}
    set changed 0
    foreach shape_index [lsearch -all -exact -index end $shapes $index] {
      set shape [lindex $shapes $shape_index]
      switch -- [lindex $shape 0] {
        via {
          if {[dict exists $old_vias [lrange $shape 2 6]]} {
            set changed 1
          } else {
            lappend kept [list $shape {}]
          }
        }
        patch {
          set rect [lindex [eco_wiring_shape_rects $block $shape] 0]
          set inside 0
          if {[dict exists $old_rects [lindex $rect 0]]} {
            foreach old [dict get $old_rects [lindex $rect 0]] {
              if {[eco_wiring_rect_inside $rect $old]} { set inside 1; break }
            }
          }
          if {$inside} {
            set changed 1
          } else {
            lappend kept [list $shape {}]
          }
        }
        segment {
          lassign $shape - layer x1 y1 x2 y2 - - width
          set horizontal [expr {$y1 == $y2}]
          set low [expr {$horizontal ? min($x1, $x2) : min($y1, $y2)}]
          set high [expr {$horizontal ? max($x1, $x2) : max($y1, $y2)}]
          set spans [list [list $low $high]]
          if {[dict exists $old_lines $layer]} {
            foreach {line old_width} [dict get $old_lines $layer] {
              lassign $line ox1 oy1 ox2 oy2
              if {$old_width < $width} continue
              if {$horizontal && $oy1 == $y1 && $oy2 == $y1} {
                set spans [eco_wiring_subtract $spans [expr {min($ox1, $ox2)}] [expr {max($ox1, $ox2)}]]
              } elseif {!$horizontal && $ox1 == $x1 && $ox2 == $x1} {
                set spans [eco_wiring_subtract $spans [expr {min($oy1, $oy2)}] [expr {max($oy1, $oy2)}]]
              }
            }
          }
          if {$spans ne [list [list $low $high]]} { set changed 1 }
          if {[llength $spans]} { lappend kept [list $shape $spans] }
        }
      }
    }
    if {!$changed} {
      lappend result $path
    } else {
      foreach item $kept {
        lassign $item shape spans
        lappend result {*}[eco_wiring_shape_path $path $shape $spans]
      }
    }
    incr index
  }
  return $result
}

proc eco_wiring_rect_inside {rect outer} {
  lassign $rect - x1 y1 x2 y2
  lassign $outer - ox1 oy1 ox2 oy2
  expr {$x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2}
}

# Spans less the open interval from LOW to HIGH; a span left with no length goes
proc eco_wiring_subtract {spans low high} {
  set result {}
  foreach span $spans {
    lassign $span from to
    if {$high <= $from || $low >= $to} {
      lappend result $span
      continue
    }
    if {$low > $from} { lappend result [list $from $low] }
    if {$high < $to} { lappend result [list $high $to] }
  }
  return $result
}
