set root [file normalize [file join [file dirname [info script]] ..]]
set start [clock milliseconds]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set abstract [setting CHIP_TRIAL_LEF $root/build/handoff/vsi_top/vsi_top.lef]
set work [setting CHIP_TRIAL_DIR $root/build/chip_trial]
set notes [setting CHIP_TRIAL_NOTES $root/doc/integration.rst]
set tech_lef [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set threads [setting CHIP_TRIAL_THREADS 8]
set margin 50.0                         ;# um around the block, rounded up to the origin grid
set name_limit 10

# FIGURES AND VERDICT
set figures [dict create tracks - over - pins - drc -]
set failures {}
set failed_nets {}

proc failure {message {net ""}} {
  lappend ::failures $message
  if {$net ne "" && $net ni $::failed_nets} {
    lappend ::failed_nets $net
  }
}

proc finish {} {
  dict with ::figures {}
  set seconds [expr {([clock milliseconds] - $::start) / 1000.0}]
  set text [format "tracks %s, nets over the block %s, block pins connected %s, DRC %s, %.0f s" \
              $tracks $over $pins $drc $seconds]
  if {[llength $::failures] == 0} {
    puts "chip-trial: PASS ($text)"
    exit 0
  }
  foreach message $::failures {
    puts "failed: $message"
  }
  set named [lrange $::failed_nets 0 [expr {$::name_limit - 1}]]
  if {[llength $::failed_nets] > $::name_limit} {
    lappend named "and [expr {[llength $::failed_nets] - $::name_limit}] more"
  }
  set reason "[llength $::failures] failures"
  if {[llength $named] > 0} {
    append reason ", nets: [join $named { }]"
  }
  puts "chip-trial: FAIL ($text; $reason)"
  exit 1
}

proc stop {message} {
  failure $message
  finish
}

foreach path [list $abstract $notes $tech_lef] {
  if {![file readable $path]} {
    stop "no file $path"
  }
}
file mkdir $work

# TRACK LINES AND ORIGIN GRID FROM THE INTEGRATION NOTES
set title "Chip routing over the block"
set handle [open $notes]
set lines [split [read $handle] \n]
close $handle
set first [lsearch -exact $lines $title]
if {$first < 0 || [lindex $lines $first+1] ne [string repeat = [string length $title]]} {
  stop "no section \"$title\" in $notes"
}
set section {}
for {set index [expr {$first + 2}]} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  set next [lindex $lines $index+1]
  if {$line ne "" && [regexp {^=+$} $next] && [string length $next] == [string length $line]} {
    break
  }
  lappend section $line
}

set track_lines {}
set number {([0-9]+(?:\.[0-9]+)?)}
foreach line $section {
  if {[regexp {^\s*make_tracks\s} $line]} {
    if {![regexp "^\\s*make_tracks\\s+(\\S+)\\s+-x_offset\\s+$number\\s+-x_pitch\\s+$number\\s+-y_offset\\s+$number\\s+-y_pitch\\s+$number\\s*\$" \
            $line -> layer x_offset x_pitch y_offset y_pitch]} {
      stop "unparsed track line in \"$title\": [string trim $line]"
    }
    if {[dict exists $track_lines $layer]} {
      stop "two track lines for $layer in \"$title\""
    }
    dict set track_lines $layer [list $x_offset $x_pitch $y_offset $y_pitch]
  }
}
proc table_value {label pattern} {
  foreach line $::section {
    if {[regexp "^[string map {. \\.} $label]\\s+$pattern\\s" "$line "  -> value]} {
      return $value
    }
  }
  stop "no row \"$label\" in \"$::title\""
}
set grid_x [table_value "origin grid, x" "$number um"]
set grid_y [table_value "origin grid, y" "$number um"]
set planned [table_value "reserved tracks on chip Metal5 tracks" {([0-9]+)}]
if {![dict exists $track_lines Metal5]} {
  stop "no Metal5 track line in \"$title\""
}
puts "notes: [dict size $track_lines] track lines, origin grid $grid_x x $grid_y um, $planned reserved tracks planned"
dict for {layer values} $track_lines {
  puts "  make_tracks $layer -x_offset [lindex $values 0] -x_pitch [lindex $values 1] -y_offset [lindex $values 2] -y_pitch [lindex $values 3]"
}

# LIBRARIES AND DIE
read_lef $tech_lef
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]
set master [$db findMaster vsi_top]
if {$master eq "NULL" || $master eq ""} {
  stop "no macro vsi_top in $abstract"
}
set metal5 [$tech findLayer Metal5]
if {[$metal5 getDirection] ne "HORIZONTAL"} {
  stop "Metal5 runs [$metal5 getDirection] in the technology LEF"
}

proc dbu {microns} {
  set value [expr {$microns * $::units}]
  if {abs($value - round($value)) > 1e-6} {
    stop "$microns um is off the database grid"
  }
  return [expr {round($value)}]
}
proc um {dbu} {
  return [format %.3f [expr {double($dbu) / $::units}]]
}

set manufacturing [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set step_x [dbu $grid_x]
set step_y [dbu $grid_y]
foreach step [list $step_x $step_y] {
  if {$step <= 0 || $step % $manufacturing != 0} {
    stop "origin grid [um $step] um is not a multiple of the manufacturing grid [um $manufacturing] um"
  }
}
set block_width [$master getWidth]
set block_height [$master getHeight]
set origin_x [expr {int(ceil([dbu $margin] / double($step_x))) * $step_x}]
set origin_y [expr {int(ceil([dbu $margin] / double($step_y))) * $step_y}]

# A reserved track on the edge between two gcell rows is counted in neither by the global router,
# which then detours the nets of the tracks around it. The block is moved up by whole grid steps
# until no reserved track lies on a multiple of the router's gcell (7.2 um, 15 Metal2 pitches).
set reserved_pitch [expr {5 * [$metal5 getPitch]}]   ;# every fifth Metal5 track
set gcell [dbu 7.2]
proc on_gcell_edge {origin_y} {
  for {set y $origin_y} {$y <= $origin_y + $::block_height} {incr y $::reserved_pitch} {
    if {$y % $::gcell == 0} {
      return 1
    }
  }
  return 0
}
while {[on_gcell_edge $origin_y]} {
  incr origin_y $step_y
}
set die_width [expr {2 * $origin_x + $block_width}]
set die_height [expr {2 * $origin_y + $block_height}]

set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip chip_trial]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
puts "die [um $die_width] x [um $die_height] um, block origin ([um $origin_x] [um $origin_y]) um"

# The global router wants tracks on Metal1 as well, though it routes nothing there.
set routing_layers {Metal2 Metal3 Metal4 Metal5}
foreach layer [list Metal1 {*}$routing_layers] {
  if {![dict exists $track_lines $layer]} {
    stop "no $layer track line in \"$title\""
  }
}
dict for {layer values} $track_lines {
  lassign $values x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# RESERVED TRACKS ON ROUTER TRACKS
set router_tracks {}
foreach y [[$block findTrackGrid $metal5] getGridY] {
  dict set router_tracks $y 1
}
set reserved {}
set on_track 0
for {set k 0} {$k * $reserved_pitch <= $block_height} {incr k} {
  set y [expr {$origin_y + $k * $reserved_pitch}]
  lappend reserved $k $y
  if {[dict exists $router_tracks $y]} {
    incr on_track
  }
}
set reserved_count [expr {[llength $reserved] / 2}]
dict set figures tracks "$on_track/$reserved_count"
puts "reserved tracks: $reserved_count at y = k x [um $reserved_pitch] um, $on_track on router tracks (planned $planned)"
if {$on_track != $planned} {
  stop "$on_track reserved tracks fall on router tracks, $planned planned"
}

# BLOCK AND CHIP NETS
set inst [odb::dbInst_create $block $master vsi_top]
$inst setOrient R0
$inst setOrigin $origin_x $origin_y
$inst setPlacementStatus FIRM
lassign [$inst getLocation] placed_x placed_y
if {$placed_x % $step_x != 0 || $placed_y % $step_y != 0} {
  stop "block origin ([um $placed_x] [um $placed_y]) um is off the origin grid"
}

proc die_pin {net name direction layer xl yl xh yh} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $xl $yl $xh $yh
  $bpin setPlacementStatus FIRM
}

# A die pin is placed straight across the margin from its block pin, on the same layer and edge.
set pin_nets {}
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    failure "block pin $name has [llength $boxes] shapes, one expected" $name
    continue
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set xl [expr {$origin_x + [$box xMin]}]
  set xh [expr {$origin_x + [$box xMax]}]
  set yl [expr {$origin_y + [$box yMin]}]
  set yh [expr {$origin_y + [$box yMax]}]
  set length [expr {$yh - $yl}]
  if {[$box yMin] == 0} {
    set pin_box [list $xl 0 $xh $length]
  } elseif {[$box yMax] == $block_height} {
    set pin_box [list $xl [expr {$die_height - $length}] $xh $die_height]
  } else {
    failure "block pin $name lies on neither the north nor the south edge" $name
    continue
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  [$inst findITerm $name] connect $net
  die_pin $net $name [$mterm getIoType] $layer {*}$pin_box
  dict set pin_nets $name [list $net [list $layer $xl $yl $xh $yh] [list $layer {*}$pin_box]]
}

set half_width [expr {[$metal5 getWidth] / 2}]
set pin_length [dbu 0.72]
set track_nets {}
foreach {k y} $reserved {
  set net [odb::dbNet_create $block track_$k]
  $net setSigType SIGNAL
  set west [list $metal5 0 [expr {$y - $half_width}] $pin_length [expr {$y + $half_width}]]
  set east [list $metal5 [expr {$die_width - $pin_length}] [expr {$y - $half_width}] $die_width [expr {$y + $half_width}]]
  die_pin $net track_${k}_west INPUT {*}$west
  die_pin $net track_${k}_east OUTPUT {*}$east
  dict set track_nets track_$k [list $net $y $west $east]
}
puts "chip nets: [dict size $pin_nets] to block pins, [dict size $track_nets] on reserved tracks"

# Each track net with its height in the block's own coordinates, for closing a track in a copy of the LEF
set handle [open $work/chip_trial_tracks.txt w]
dict for {name entry} $track_nets {
  puts $handle "$name [um [expr {[lindex $entry 1] - $origin_y}]]"
}
close $handle

# ROUTING
set_thread_count $threads
set_routing_layers -signal [lindex $routing_layers 0]-[lindex $routing_layers end]
set_global_routing_layer_adjustment Metal5 0
# FastRoute counts a whole track lost for every obstruction strip in a gcell and drops Metal5
# over a block whose Metal4 is obstructed, so it sees no free reserved track and detours every
# net around the block. CUGR counts the open tracks themselves, so it is used here.
if {[catch {global_route -use_cugr -verbose} message]} {
  stop "global routing failed: $message"
}
set drc_report $work/chip_trial_drc.rpt
file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  stop "detailed routing failed: $message"
}
write_db $work/chip_trial.odb

# DRC COUNT
if {![file exists $drc_report]} {
  stop "detailed routing wrote no report $drc_report"
}
set violations 0
set handle [open $drc_report]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  }
}
close $handle
dict set figures drc $violations
if {$violations != [detailed_route_num_drvs]} {
  failure "the router counts [detailed_route_num_drvs] violations, its report $violations"
}
if {$violations > 0} {
  failure "detailed routing ends with $violations violations, see $drc_report"
}

# ROUTED SHAPES
# The path iterator leaves out the patches that the detailed router adds for minimum area. A patch
# lies on a segment of its own path, so leaving it out can only break a connection, never make one.
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $boxes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set parts {}
        foreach box [$via getBoxes] {
          lappend parts [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                           [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
        lappend boxes [list via $parts]
      } else {
        lappend boxes [list segment [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                                            [$shape xMax] [$shape yMax]]]]
      }
    }
  }
  return $boxes
}

# Groups of touching shapes, each a via with its layers or a segment, and the pins given as extra
# pieces. Returns the group of every piece.
proc groups {pieces} {
  set count [llength $pieces]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set touching 0
      foreach a [lindex $pieces $i 1] {
        lassign $a layer xl yl xh yh
        foreach b [lindex $pieces $j 1] {
          lassign $b other bxl byl bxh byh
          if {$layer eq $other && $xl <= $bxh && $bxl <= $xh && $yl <= $byh && $byl <= $yh} {
            set touching 1
            break
          }
        }
        if {$touching} {
          break
        }
      }
      if {!$touching} {
        continue
      }
      set root_i $i
      while {[lindex $parent $root_i] != $root_i} {
        set root_i [lindex $parent $root_i]
      }
      set root_j $j
      while {[lindex $parent $root_j] != $root_j} {
        set root_j [lindex $parent $root_j]
      }
      lset parent $root_j $root_i
    }
  }
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set root_i $i
    while {[lindex $parent $root_i] != $root_i} {
      set root_i [lindex $parent $root_i]
    }
    lappend result $root_i
  }
  return $result
}

# BLOCK PINS CONNECTED
set connected 0
dict for {name entry} $pin_nets {
  lassign $entry net block_pin die_pin
  set pieces [wire_boxes $net]
  if {[llength $pieces] == 0} {
    failure "$name is not routed" $name
    continue
  }
  lappend pieces [list pin [list $block_pin]] [list pin [list $die_pin]]
  set group [groups $pieces]
  if {[lindex $group end] != [lindex $group end-1]} {
    failure "$name does not reach its block pin from its die pin" $name
    continue
  }
  incr connected
}
dict set figures pins "$connected/$signal_pins"

# WEST-EAST NETS ACROSS THE BLOCK
set block_east [expr {$origin_x + $block_width}]
set across 0
dict for {name entry} $track_nets {
  lassign $entry net y west east
  set pieces [wire_boxes $net]
  if {[llength $pieces] == 0} {
    failure "$name is not routed" $name
    continue
  }
  set spans 0
  foreach piece $pieces {
    lassign $piece kind boxes
    lassign [lindex $boxes 0] layer xl yl xh yh
    if {$kind eq "segment" && $layer eq $metal5 && $yl + $yh == 2 * $y && $xl <= $origin_x && $xh >= $block_east} {
      incr spans
    }
  }
  lappend pieces [list pin [list $west]] [list pin [list $east]]
  set group [groups $pieces]
  set joined [expr {[lindex $group end] == [lindex $group end-1]}]
  if {!$joined} {
    failure "$name does not join its west and east die pins" $name
  }
  if {$spans != 1} {
    failure "$name has $spans Metal5 segments at y [um $y] um across the block, one expected" $name
  }
  if {$joined && $spans == 1} {
    incr across
  }
}
dict set figures over $across
if {$across != $planned} {
  failure "$across nets run across the block on their reserved tracks, $planned planned"
}

# PICTURES
# The viewer needs a display, so it is started offscreen unless the caller has chosen a platform.
if {![info exists ::env(QT_QPA_PLATFORM)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
set view_options {
  -display_option {Layers/TopMetal1 false}
  -display_option {Layers/TopMetal2 false}
  -display_option {Misc/Instances/Blockages false}
}
set picture $work/chip_trial.png
file delete $picture
if {[catch {save_image -resolution [expr {[um $die_width] / 4000}] {*}$view_options $picture} message]
    || ![file exists $picture]} {
  failure "no picture $picture: $message"
}

# The detail shows the west end of the south pins with the lowest reserved tracks above them.
set west_pin [lindex [lsort -integer [lmap {name entry} $pin_nets {
  expr {[lindex $entry 2 2] == 0 ? [lindex $entry 2 1] : $die_width}
}]] 0]
set detail_area [list [um [expr {$west_pin - [dbu 60]}]] 0 [um [expr {$west_pin + [dbu 60]}]] \
                   [um [expr {$origin_y + [dbu 40]}]]]
set detail $work/chip_trial_detail.png
file delete $detail
if {[catch {save_image -area $detail_area -width 1600 {*}$view_options $detail} message] || ![file exists $detail]} {
  failure "no picture $detail: $message"
}

finish
