# spare islands of release 1.2, read by the edit and by the spare check

set spare_prefix spare
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L 4
  nor2  NOR2x1_ASAP7_75t_L  4
  inv   INVx1_ASAP7_75t_L   2
  aoi22 AOI22x1_ASAP7_75t_L 2
  oai22 OAI22x1_ASAP7_75t_L 2
  xor2  XOR2x1_ASAP7_75t_L  1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  ao22  AO22x1_ASAP7_75t_L  2
  buf   BUFx2_ASAP7_75t_L   2
  flop  SDFHx1_ASAP7_75t_L  2
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_ties 2

# Every placed cell must have an unused spare of each type within this Manhattan distance, centre to centre (the
# specification derives it from the delay that a patch of spare gates may add at 1 GHz). The edit places island
# centres 3 um inside it, for the spread of an island's own cells.
set spare_reach 25.0
set spare_placement_reach 22.0

# A tie cell of the kit has no capacitance limit of its own, so its pins and wire are held to the limit of the
# smallest inverter's output (INVx1, 46.08 fF at every corner).
set spare_tie_limit_ff 46.08

# spare names: PREFIX, two-digit island number, underscore, type and index, such as spare07_nand2_3 or spare07_tie_0;
# a tie's net takes its name and _net, since a netlist may not give a cell and a net one name
proc spare_island {name} {
  if {[regexp "^${::spare_prefix}(\\d+)_(\[a-z0-9\]+)_(\\d+)\$" $name -> island kind index]} {
    return [list [scan $island %d] $kind $index]
  }
  return ""
}

proc find_macro {macros pattern} {
  dict for {name box} $macros {
    if {[string match $pattern $name]} {
      return $box
    }
  }
  error "no macro matches $pattern"
}

# The standard-cell regions of the floorplan, from the macros and the corridor's fences: the four channels, the
# strips beside the gains macro, the corridor outside the fences, and the middle column south and north of them.
# Each is a box in database units.
proc spare_regions {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] [$inst getBBox]
    }
  }
  set regions {}
  set column_west -1
  set column_east 1e12
  set south_top -1
  set north_bottom 1e12
  foreach {pair patterns half side} $::macro_pairs {
    lassign $patterns west_pattern east_pattern
    set west [find_macro $macros $west_pattern]
    set east [find_macro $macros $east_pattern]
    set y_min [expr {min([$west yMin], [$east yMin])}]
    set y_max [expr {max([$west yMax], [$east yMax])}]
    lappend regions channel_$pair [list [$west xMax] $y_min [$east xMin] $y_max]
    if {$side eq "west"} {
      set column_west [expr {max($column_west, [$east xMax])}]
    } else {
      set column_east [expr {min($column_east, [$west xMin])}]
    }
    if {$half eq "south"} {
      set south_top [expr {max($south_top, $y_max)}]
    } else {
      set north_bottom [expr {min($north_bottom, $y_min)}]
    }
  }
  set gains [find_macro $macros $::gains_pattern]
  set core [$block getCoreArea]
  set fence_west [$core xMin]
  set fence_east [$core xMax]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] == [$core xMin]} {
        set fence_west [$box xMax]
      } elseif {[$box xMax] == [$core xMax]} {
        set fence_east [$box xMin]
      }
    }
  }
  lappend regions \
    gains_west [list $column_west [$gains yMin] [$gains xMin] [$gains yMax]] \
    gains_east [list [$gains xMax] [$gains yMin] $column_east [$gains yMax]] \
    corridor_west [list $fence_west $south_top $column_west $north_bottom] \
    corridor_middle [list $column_west $south_top $column_east [$gains yMin]] \
    corridor_east [list $column_east $south_top $fence_east $north_bottom] \
    column_south [list $column_west [$core yMin] $column_east $south_top] \
    column_north [list $column_west [$gains yMax] $column_east [$core yMax]]
  return $regions
}
