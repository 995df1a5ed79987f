# ----------------------------------------------------------------------
# macros.tcl : SRAM array, tag SRAM, halos and channel blockages
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage 2_1_floorplan

# ----------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------

set data_srams [macro_instances $data_sram_master]
set tag_srams [macro_instances $tag_sram_master]
if {[llength $data_srams] != 8 || [llength $tag_srams] != 1} {
  error "expected 8 data SRAMs and 1 tag SRAM, found [llength $data_srams] and [llength $tag_srams]"
}

# Data SRAM n is taken from the u_data_<n> part of its name
foreach inst $data_srams {
  if {![regexp {u_data_([0-7])(\.|/|$)} [$inst getName] -> index]} {
    error "no u_data_<n> in SRAM instance [$inst getName]"
  }
  set data_sram($index) $inst
}
if {[array size data_sram] != 8} {
  error "data SRAM indices are not 0 to 7"
}
set tag_sram [lindex $tag_srams 0]

set data_master [$data_sram(0) getMaster]
set data_width [microns [$data_master getWidth]]
set data_height [microns [$data_master getHeight]]
set tag_master [$tag_sram getMaster]
set tag_width [microns [$tag_master getWidth]]
set tag_height [microns [$tag_master getHeight]]

# ----------------------------------------------------------------------
# Channel widths from pin counts
# ----------------------------------------------------------------------

# Signal pins of the data SRAM on each edge, as placed in R0
proc edge_pins {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  foreach edge {north south east west} {
    set count($edge) 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMax] >= $height} {
      incr count(north)
    } elseif {[$box yMin] <= 0} {
      incr count(south)
    } elseif {[$box xMax] >= $width} {
      incr count(east)
    } elseif {[$box xMin] <= 0} {
      incr count(west)
    }
  }
  return [array get count]
}

proc channel_width {nets layer} {
  set pitch [microns [[[[ord::get_db] getTech] findLayer $layer] getPitch]]
  set width [expr {$nets * $pitch / $::channel_track_use}]
  return [expr {max($::min_macro_spacing, ceil($width))}]
}

# A read channel takes the read pins of four SRAMs, whose data runs east
# on met3. The write channels hold one common write bus on met3, and the
# column channel the side pins of four rows on met2.
array set pins [edge_pins $data_master]
set read_channel [channel_width [expr {4 * $pins(north)}] met3]
set write_channel [channel_width $pins(south) met3]
set column_channel [channel_width [expr {4 * ($pins(east) + $pins(west))}] met2]
puts [format "channels: read %.0f um (%d pins an SRAM), write %.0f um (%d), column %.0f um (%d)" \
  $read_channel $pins(north) $write_channel $pins(south) \
  $column_channel [expr {$pins(east) + $pins(west)}]]

# ----------------------------------------------------------------------
# Array geometry
# ----------------------------------------------------------------------

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set site_width [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_top {top} {
  set k [expr {ceil(($top - $::macro_top_offset) / $::macro_top_pitch - 1e-9)}]
  return [expr {$k * $::macro_top_pitch + $::macro_top_offset}]
}

set array_height [expr {4 * $data_height + 2 * $read_channel + $write_channel}]
set edge_gap [expr {($core_y1 - $core_y0 - $array_height) / 2.0}]
if {$edge_gap < 0} {
  error "the SRAM array does not fit the core height"
}

set column_x(0) [snap_down [expr {$core_x0 + $west_region_width}] $site_width]
if {$west_region_width < $min_row_height} {
  set column_x(0) $core_x0
}
set column_x(1) [snap_up [expr {$column_x(0) + $data_width + $column_channel}] $site_width]
set array_x1 [expr {$column_x(1) + $data_width}]

# Rows from the south, pair p in row p, tops raised onto the 6.9 um grid
set row_gap(0) $edge_gap
set row_gap(1) $read_channel
set row_gap(2) $write_channel
set row_gap(3) $read_channel
set orient(0) R0
set orient(1) MX
set orient(2) R0
set orient(3) MX
set last_top $core_y0
for {set row 0} {$row < 4} {incr row} {
  set top [snap_top [expr {$last_top + $row_gap($row) + $data_height}]]
  if {$row == 0 && $edge_gap < $min_row_height} {
    set top [expr {$core_y0 + $data_height}]
  }
  set row_y($row) [expr {$top - $data_height}]
  set last_top $top
}
set north_gap [expr {$core_y1 - $last_top}]
if {$north_gap < 0} {
  error "the SRAM array runs past the north core edge"
}
if {$north_gap < $min_row_height} {
  error [format "north gap %.2f um is under %.1f um, so its rows would get no taps" \
    $north_gap $min_row_height]
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

for {set pair 0} {$pair < 4} {incr pair} {
  for {set side 0} {$side < 2} {incr side} {
    set inst $data_sram([expr {2 * $pair + $side}])
    place_macro -macro_name [$inst getName] \
      -location [list $column_x($side) $row_y($pair)] \
      -orientation $orient($pair) -exact
  }
}

# The tag SRAM sits east of the array, level with the write channel
set write_mid [expr {($row_y(1) + $data_height + $row_y(2)) / 2.0}]
set tag_x [snap_up [expr {$array_x1 + $tag_offset_x}] $site_width]
set tag_top [snap_top [expr {$write_mid + $tag_height / 2.0}]]
set tag_y [expr {$tag_top - $tag_height}]
if {$tag_x + $tag_width > $core_x1 - $min_row_height} {
  error "the tag SRAM runs too near the east core edge"
}
place_macro -macro_name [$tag_sram getName] -location [list $tag_x $tag_y] \
  -orientation R0 -exact

foreach inst [concat $data_srams $tag_srams] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-28s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_height

# ----------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------

# Soft blockages keep the placer out of the channels between SRAMs, and
# leave them to the buffers that repair puts on the SRAM nets.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
  puts [format "soft blockage %9.3f %9.3f %9.3f %9.3f" $x0 $y0 $x1 $y1]
}

set column_gap_x0 [expr {$column_x(0) + $data_width}]
soft_blockage $column_gap_x0 $row_y(0) $column_x(1) [expr {$row_y(3) + $data_height}]
for {set row 0} {$row < 3} {incr row} {
  set gap_y0 [expr {$row_y($row) + $data_height}]
  set gap_y1 $row_y([expr {$row + 1}])
  soft_blockage $column_x(0) $gap_y0 $array_x1 $gap_y1
}

save_stage 2_2_macros
