# Spare cells for metal-only changes, placed once the tree and its repair
# stand. Each group sits in the free sites nearest its target, has its inputs
# on one tie cell and leaves its outputs open. Spare flops hang on the nearest
# leaf of their clock, so that an ECO only rewires D and QN.
global spare_leaf_reach spare_microns spare_clock_exclude spare_block spare_rows spare_rows_at spare_taken spare_site_width spare_row_height spare_leaves
set spare_block [ord::get_db_block]
set db [ord::get_db]
set microns [$spare_block getDbUnitsPerMicron]
set spare_microns $microns

# group mix
set spare_mix {
  inv INVx1_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 2
}
set spare_gate ICGx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L

# targets: group x y domain clock_gate, in um, from the level's script; a
# domain of any takes the nearest leaf of any clock, gated or not
source $::env(SPARE_TARGETS_TCL)

# occupied intervals of each row, from every placed cell, macro and blockage
set spare_rows {}
set spare_rows_at [dict create]
set spare_row_height [[lindex [$spare_block getRows] 0] getBBox]
set spare_row_height [expr {[$spare_row_height yMax] - [$spare_row_height yMin]}]
set spare_site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]
set region [lmap value $spare_region {expr {round($value * $microns)}}]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set entry [list $row [$box yMin] [$box yMax] [expr {max([$box xMin], [lindex $region 0])}] \
    [expr {min([$box xMax], [lindex $region 2])}]]
  dict lappend spare_rows_at [expr {[$box yMin] / $spare_row_height}] $entry
  if {[$box yMin] < [lindex $region 1] || [$box yMax] > [lindex $region 3]} continue
  if {[lindex $entry 4] - [lindex $entry 3] < $spare_site_width} continue
  lappend spare_rows $entry
}

set spare_taken [dict create]
proc take {box} {
  for {set index [expr {[$box yMin] / $::spare_row_height}]} {$index * $::spare_row_height < [$box yMax]} {incr index} {
    if {![dict exists $::spare_rows_at $index]} continue
    foreach entry [dict get $::spare_rows_at $index] {
      dict lappend ::spare_taken [[lindex $entry 0] getName] [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$spare_block getInsts] {
  if {[$inst isPlaced]} { take [$inst getBBox] }
}
foreach blockage [$spare_block getBlockages] {
  take [$blockage getBBox]
}
foreach entry $spare_rows {
  set name [[lindex $entry 0] getName]
  if {[dict exists $spare_taken $name]} {
    dict set spare_taken $name [lsort -integer -index 0 [dict get $spare_taken $name]]
  } else {
    dict set spare_taken $name {}
  }
}

# free x nearest to x in a row for a width, or "" if the row has no gap
proc nearest_gap {entry intervals width x} {
  lassign $entry row y0 y1 left right
  set origin [lindex [$row getOrigin] 0]
  set step $::spare_site_width
  set best ""
  set start $left
  foreach interval [concat $intervals [list [list $right $right]]] {
    lassign $interval busy_from busy_to
    set gap_end [expr {min($busy_from, $right)}]
    set from [expr {$origin + (($start - $origin + $step - 1) / $step) * $step}]
    set to [expr {$gap_end - $width}]
    if {$to >= $from} {
      set candidate [expr {max($from, min($x, $to))}]
      set candidate [expr {$origin + (($candidate - $origin) / $step) * $step}]
      if {$candidate < $from} { set candidate $from }
      if {$best eq "" || abs($candidate - $x) < abs($best - $x)} { set best $candidate }
    }
    set start [expr {max($start, $busy_to)}]
  }
  return $best
}

proc place_spare {name master x y} {
  set width [$master getWidth]
  set best ""
  set order [lsort -integer -index 0 [lmap entry $::spare_rows {list [expr {abs(([lindex $entry 1] + [lindex $entry 2]) / 2 - $y)}] $entry}]]
  foreach item $order {
    lassign $item dy entry
    if {$best ne "" && $dy >= [lindex $best 0]} break
    set row [lindex $entry 0]
    set gap [nearest_gap $entry [dict get $::spare_taken [$row getName]] $width $x]
    if {$gap eq ""} continue
    set cost [expr {$dy + abs($gap - $x)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $entry $gap] }
  }
  if {$best eq ""} {
    error "spares: no free site for $name"
  }
  lassign $best cost entry gap
  set row [lindex $entry 0]
  set inst [odb::dbInst_create $::spare_block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $gap [lindex $entry 1]
  $inst setPlacementStatus FIRM
  set intervals [dict get $::spare_taken [$row getName]]
  lappend intervals [list $gap [expr {$gap + $width}]]
  dict set ::spare_taken [$row getName] [lsort -integer -index 0 $intervals]
  return $inst
}

# The domain of a clock net is the port that its drivers lead back to through
# buffers and inverters, followed by the clock gates on the way, if any.
proc clock_domain {net} {
  set gates {}
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach port [$net getBTerms] {
      return [join [concat [$port getName] [lreverse $gates]] :]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set input [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input ""
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { set input [$pin getNet] }
      }
    } else {
      return ""
    }
    if {$input eq "" || $input eq "NULL"} { return "" }
    set net $input
  }
  return ""
}

set spare_leaves {}
set domains [dict create]
foreach inst [$spare_block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} continue
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $domains $name]} continue
  set domain [clock_domain $net]
  dict set domains $name $domain
  if {$domain eq ""} continue
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set box [[$driver getInst] getBBox]
    lappend spare_leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $domain $net]
  }
}

# the leaf whose buffer is nearest, of an ungated domain or of any, if one
# is near enough to keep the clock's slew
set spare_leaf_reach [expr {20 * $microns}]
proc nearest_leaf {x y domain} {
  set best ""
  foreach leaf $::spare_leaves {
    lassign $leaf lx ly leaf_domain net
    if {$domain ne "any" && $leaf_domain ne $domain} continue
    if {[info exists ::spare_clock_exclude] && [regexp $::spare_clock_exclude $leaf_domain]} continue
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $leaf_domain] }
  }
  if {$best eq "" || [lindex $best 0] > $::spare_leaf_reach} {
    return {}
  }
  lrange $best 1 2
}

# groups
set table [open $::env(RESULTS_DIR)/spares.tsv w]
puts $table "instance\tmaster\tkind\tgroup\tx_um\ty_um\tclock_net\tdomain\ttie_net"
set count 0
set area 0
foreach target $spare_targets {
  lassign $target group target_x target_y domain with_gate
  set x [expr {round($target_x * $microns)}]
  set y [expr {round($target_y * $microns)}]
  set prefix [format "spare_g%02d" $group]

  set tie [place_spare ${prefix}_tielo [$db findMaster $spare_tie] $x $y]
  set tie_net [odb::dbNet_create $spare_block ${prefix}_tie]
  [$tie findITerm L] connect $tie_net

  set members {}
  foreach {kind master_name number} $spare_mix {
    for {set index 0} {$index < $number} {incr index} {
      lappend members $kind $master_name
    }
  }
  if {$with_gate} {
    lappend members clock_gate $spare_gate
  }
  set leaf [nearest_leaf $x $y $domain]
  if {$leaf eq ""} {
    puts "spares: $prefix has no clock leaf within reach, so no flops"
    set members [lmap {kind master_name} $members {if {$kind eq "flop"} continue; list $kind $master_name}]
    set members [concat {*}$members]
  }

  set used [dict create]
  foreach {kind master_name} $members {
    set master [$db findMaster $master_name]
    set index [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
    dict set used $kind [expr {$index + 1}]
    set inst [place_spare ${prefix}_${kind}_$index $master $x $y]
    set clock_net "-"
    set clock_domain "-"
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      if {$kind eq "flop" && [[$pin getMTerm] getName] eq "CLK"} {
        lassign $leaf clock clock_domain
        $pin connect $clock
        set clock_net [$clock getName]
      } else {
        $pin connect $tie_net
      }
    }
    set location [$inst getLocation]
    puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" [$inst getName] $master_name $kind $prefix \
      [expr {[lindex $location 0] / double($microns)}] [expr {[lindex $location 1] / double($microns)}] \
      $clock_net $clock_domain ${prefix}_tie]
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
close $table
global_connect

# repair, resizing and buffering must leave them and their ties alone
foreach inst [$spare_block getInsts] {
  if {[string match spare_g* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$spare_block getNets] {
  if {[string match spare_g*_tie [$net getName]]} { $net setDoNotTouch 1 }
}
check_placement -verbose
puts [format "spares: %d cells in %d groups, %.2f um2" $count [llength $spare_targets] [expr {$area / double($microns * $microns)}]]
