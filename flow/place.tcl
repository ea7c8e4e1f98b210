# Placement stage: 2_floorplan.odb and constraints/flow.sdc in, 3_place.odb and reports/place out

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set reports $moc_build/reports/place
file mkdir $reports
set start_time [clock seconds]

proc dbu {microns} {expr {round($microns * $::dbu)}}
proc um {units} {expr {$units / double($::dbu)}}
proc geometry {args} {dict get $::geometry {*}$args}
proc step {name} {
  puts "place: $name at [expr {[clock seconds] - $::start_time}] s"
}

proc macro_cells {group} {
  get_cells -hierarchical -filter "ref_name == [geometry macros $group master]"
}
proc macro_pins {group pattern} {
  get_pins -of_objects [macro_cells $group] -filter "direction == input && lib_pin_name =~ $pattern"
}

# Each mode is timed at SS in a session of its own, as sign-off reads the modes,
# because a second mode's clocks in one session crash the timer. Path groups
# follow the hard paths of Architecture, section 7.
if {[info exists ::env(MOC_PLACE_MODE)]} {
  set mode $::env(MOC_PLACE_MODE)
  moc_read_db $moc_build/3_place.odb
  read_sdc constraints/$mode.sdc
  estimate_parasitics -placement
  set arbitration_pins [concat [macro_pins remap raddr_in*] [macro_pins remap ren_in]]
  set groups [list \
    remap_arbitration [list -to $arbitration_pins] \
    remap_read [list -from [macro_cells remap]] \
    ring_write [list -to [macro_pins ring *_in*]] \
    ring_read [list -from [macro_cells ring]] \
    staging [list -to [macro_pins staging *_in*]] \
    inputs [list -from [all_inputs -no_clocks]] \
    outputs [list -to [all_outputs]]]
  foreach {name arguments} $groups {
    group_path -name $name {*}$arguments
  }

  set failing [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_delay max -scenes ss -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set stream [open $reports/timing_$mode.csv w]
  puts $stream "group,worst_slack_ps,failing_endpoints"
  puts $stream "all,[format %.1f $wns],[llength $failing]"
  puts $stream "tns,[format %.1f $tns],"
  foreach name [concat [dict keys $groups] [lmap clock [all_clocks] {get_name $clock}]] {
    # Each search frees the paths of the one before.
    set paths [find_timing_paths -path_delay max -scenes ss -path_group $name -group_path_count 1]
    if {[llength $paths] == 0} continue
    set slack [get_property [lindex $paths 0] slack]
    set count [llength [find_timing_paths -path_delay max -scenes ss -path_group $name \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts $stream "$name,[format %.1f $slack],$count"
  }
  close $stream
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {capacitance slew fanout} \
    -digits 1 > $reports/timing_$mode.rpt

  # arbitration path (DR-14)
  if {$mode eq "func"} {
    report_checks -path_delay max -scenes ss -to $arbitration_pins -group_path_count 5 \
      -endpoint_path_count 1 -fields {capacitance slew fanout} -digits 1 > $reports/arbitration.rpt
  }
  exit
}

moc_read_db $moc_build/2_floorplan.odb
read_sdc constraints/flow.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# dont-use list of synthesis
set dont_use [moc_dont_use_cells]
puts "place: dont-use cells $dont_use"
set_dont_use $dont_use

# macros by group
proc macros_of {group} {
  set master [geometry macros $group master]
  set insts [lmap inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set inst
  }]
  lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts
}

# ring channels
set ring_banks [macros_of ring]
set channels {}
foreach {west east} $ring_banks {
  lappend channels [list [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$west getBBox] yMax]]
}
set ring_top [[[lindex $ring_banks 0] getBBox] yMax]
set ring_west [[[lindex $ring_banks 0] getBBox] xMin]
set core [$block getCoreArea]

# Density caps in the channels' open strips and in the band above the banks
# steer global placement only: the detailed placer takes a partial blockage as
# hard, so they are removed after it.
set channel_open [dbu [geometry macros ring channel_open_um]]
set channel_cap 40
set rotator_cap 55
set rotator_band [dbu 20]
set caps {}
foreach box $channels {
  lassign $box x1 y1 x2 y2
  lappend caps [list $x1 $y1 [expr {$x1 + $channel_open}] $y2 $channel_cap]
  lappend caps [list [expr {$x2 - $channel_open}] $y1 $x2 $y2 $channel_cap]
}
set halo [dbu [geometry macro_halo_um]]
lappend caps [list $ring_west [expr {$ring_top + $halo}] [$core xMax] \
  [expr {min($ring_top + $halo + $rotator_band, [[$block getDieArea] yMax])}] $rotator_cap]
set density_blockages {}
foreach cap $caps {
  lassign $cap x1 y1 x2 y2 percent
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity $percent
  lappend density_blockages $blockage
}

# Record-head select copies (Architecture, 16; DR-30): every select buffer
# and its select net are kept from buffer removal and from every repair of
# this and the later stages, so that each select bit of a copy reaches its
# slice's gates through exactly one buffer, the one synthesis mapped.
set head_kept 0
foreach inst [$block getInsts] {
  if {![regexp {^u_xbus/g_head\\\[[0-9]+\\\]\.u_select/g_select\\\[[0-9]+\\\]\.u_buffer$} [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr head_kept
}
puts "place: $head_kept record-head select buffers and their select nets kept from repair"
if {$head_kept == 0} {
  error "place: no record-head select buffer"
}

# Global placement pads every cell by a site each side, since it cannot pad
# by master; the detailed placer pads the Liberty classes alone.
step "global placement"
set padded_masters [moc_apply_padding]
set spare_cells [moc_hold_spares 1]
puts "place: $spare_cells spare gates and ties held"
remove_buffers
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
foreach blockage $density_blockages {
  odb::dbBlockage_destroy $blockage
}

# Tie cells beside their loads. Synthesis gives each module one tie cell a
# value, so one TIELOx1 drove 80 macro pins up to 72 um away (u_psum/_4561_
# on build S1's placement), and in release 1.2 its net reached 322 ps of
# slew at remap banks 6 and 7, over the 320 ps limit. Each tie net's loads
# are split into groups: the pins of one macro, or cell pins within
# tie_group_um of a group's first pin. The first group keeps the tie cell;
# each other group gets a new one of the same master. Each tie cell is placed
# level with its group's pins, just outside the macro's halo on the pins' side for a macro,
# at the pins' centre otherwise; legalization then finds it a site there.
set tie_group_um 5.0
proc tie_reach {} {
  set longest 0
  set name ""
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
    incr cells
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set pin [$load getBBox]
        set distance [expr {abs([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2
          + abs([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2}]
        if {$distance > $longest} {
          set longest $distance
          set name [[$iterm getNet] getName]
        }
      }
    }
  }
  list $cells [um $longest] $name
}
lassign [tie_reach] tie_cells tie_longest tie_net
set tie_before "$tie_cells tie cells, longest tie net $tie_net, [format %.1f $tie_longest] um from its tie cell to a load"
set tie_group [dbu $tie_group_um]
set tie_new 0
foreach inst [$block getInsts] {
  # the spares' ties stand fixed in their groups (DR-33)
  if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  # groups as {macro_or_empty x y loads}
  set groups {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set load_inst [$load getInst]
    set pin [$load getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set macro [expr {[[$load_inst getMaster] isBlock] ? $load_inst : ""}]
    set found -1
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] gmacro gx gy
      if {$macro ne "" ? $gmacro eq $macro : ($gmacro eq "" && abs($gx - $x) <= $tie_group && abs($gy - $y) <= $tie_group)} {
        set found $g
        break
      }
    }
    if {$found < 0} {
      lappend groups [list $macro $x $y [list $load]]
    } else {
      lset groups $found 3 [concat [lindex $groups $found 3] [list $load]]
    }
  }
  set master [$inst getMaster]
  set port [$output getMTerm]
  set first 1
  foreach group $groups {
    lassign $group macro gx gy loads
    # level with the group's pins
    set ys [lmap load $loads {set box [$load getBBox]; expr {([$box yMin] + [$box yMax]) / 2}}]
    set xs [lmap load $loads {set box [$load getBBox]; expr {([$box xMin] + [$box xMax]) / 2}}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    if {$macro ne ""} {
      set box [$macro getBBox]
      set gap [expr {$halo + [dbu 0.5]}]
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $gap - [$master getWidth]}]
      } else {
        set x [expr {[$box xMax] + $gap}]
      }
    }
    if {$first} {
      set tie $inst
      set first 0
    } else {
      set tie [odb::dbInst_create $block $master tie_split_$tie_new]
      set tie_net [odb::dbNet_create $block tie_split_net_$tie_new]
      [$tie findITerm [$port getName]] connect $tie_net
      foreach load $loads {
        $load disconnect
        $load connect $tie_net
      }
      incr tie_new
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
}
puts "place: ties before the split: $tie_before"
puts "place: $tie_new tie cells added, one a macro and a group of cell pins within $tie_group_um um"

# Ring write registers beside the packer's rotation. Global placement sees
# the register's two nets as one straight line from the rotation to the bank
# pins and leaves it anywhere on it, mostly at the bank, so the 1,024-bit
# crossing carried the rotation's logic (-86 ps at SS in the routed run of
# 76ee65a). Beside its logic driver the register takes the crossing as a
# plain register-to-macro wire instead; the buffers that timing-driven
# placement left between them go along.
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![string match {u_ring/write_data*} [$inst getName]]} continue
  set chain [list $inst]
  set driver [driver_of [$inst findITerm D]]
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    lappend chain $driver
    set driver [driver_of [lindex [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }] 0]]
  }
  if {$driver eq ""} {
    error "place: [$inst getName] has no logic driver"
  }
  lassign [$driver getLocation] x y
  lassign [$inst getLocation] old_x old_y
  set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
  foreach cell $chain {
    $cell setLocation $x $y
  }
  incr moved
}
puts "place: $moved ring write registers moved to their logic drivers, [format %.1f [expr {$distance / $dbu / max($moved, 1)}]] um on average"
if {$moved != 4 * 256} {
  error "place: $moved ring write registers found, 1024 expected"
}

# Ring read select of each bank pair (DR-17): the cells of a pair's select
# module, its register and its muxes, go into the column over the pair's two
# banks, 2 um inside its sides so that legalization keeps them there. Left
# where global placement put them, pair 0's muxes reached 42 um into pair 1's
# column, towards the record registers of their bits (placement of 339ed69's
# RTL), and its select nets went with them.
set pair_margin [dbu 2]
set pair 0
foreach {west east} $ring_banks {
  set x1 [expr {[[$west getBBox] xMin] + $pair_margin}]
  set x2 [expr {[[$east getBBox] xMax] - $pair_margin}]
  set cells 0
  set pulled 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_ring/g_pair\\\[([0-9]+)\\\]\.u_select/} [$inst getName] -> index] || $index != $pair} continue
    lassign [$inst getLocation] x y
    set inside [expr {min(max($x, $x1), $x2 - [[$inst getMaster] getWidth])}]
    if {$inside != $x} {
      $inst setLocation $inside $y
      incr pulled
    }
    incr cells
  }
  puts "place: ring read select of pair $pair: $cells cells, $pulled pulled into the pair's column"
  if {$cells == 0} {
    error "place: no cell of the ring read select of pair $pair"
  }
  incr pair
}

# Record-head select copies (Architecture, 16): each slice's copy of the read
# pointer, its flops, clock gate and select buffers, goes to the centre of the
# slice's select cells, where its select nets end; legalization below finds
# it sites there. Global placement puts the copy by its few other pins, the
# pop and the clock, and lets the six select nets run long.
set head_slices {}
foreach inst [$block getInsts] {
  if {![regexp {^u_xbus/g_head\\\[([0-9]+)\\\]\.u_select/(.*)$} [$inst getName] -> slice rest]} continue
  set kind select
  foreach {pattern name} {{^pointer_n\\\[} flop {^u_gate$} gate {^g_select\\\[[0-9]+\\\]\.u_buffer$} buffer} {
    if {[regexp $pattern $rest]} {
      set kind $name
    }
  }
  dict lappend head_slices $slice [list $kind $inst]
}
set head_moved 0
foreach slice [lsort -integer [dict keys $head_slices]] {
  set copy_cells {}
  set kinds {flop 0 gate 0 buffer 0}
  set xs 0.0
  set ys 0.0
  set count 0
  foreach entry [dict get $head_slices $slice] {
    lassign $entry kind inst
    if {$kind ne "select"} {
      lappend copy_cells $inst
      dict incr kinds $kind
      continue
    }
    set box [$inst getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0 || [dict get $kinds gate] != 1 || [dict get $kinds flop] == 0
      || [dict get $kinds flop] != [dict get $kinds buffer]} {
    error "place: record-head slice $slice has $count select cells and copy cells $kinds, one gate and a buffer a flop expected"
  }
  set x [expr {round($xs / $count)}]
  set y [expr {round($ys / $count)}]
  foreach inst $copy_cells {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  }
  incr head_moved
  puts "place: record-head slice $slice: copy of [llength $copy_cells] cells to the centre of its $count select cells, ([format %.1f [um $x]], [format %.1f [um $y]]) um"
}
if {$head_moved == 0} {
  error "place: no record-head select slice"
}

# scan chains and port buffers
step "scan stitch"
moc_hold_spares 0
moc_scan_stitch $reports/scan_chains.csv
moc_scan_enable_tree
buffer_ports -inputs -outputs

# repair and legalization
step "repair design"
moc_hold_spares 1
estimate_parasitics -placement
repair_design
step "detailed placement"
moc_apply_padding
detailed_placement
step "repair timing"
estimate_parasitics -placement
# No pin swaps: the resizer's pin swap reconnects loads of a dont_touch net,
# the record-head select nets, and stops the run (ODB-0372).
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_pin_swap
moc_apply_padding
detailed_placement
moc_hold_spares 0
# No optimize_mirroring: two builds of one commit first differed in it
# (13,356 and 13,357 cells mirrored, one flop's orientation apart, every
# figure before it equal). It flips cells on ties in an order taken from a
# table keyed by net addresses, and gave 0.5% of wirelength.
check_placement -verbose -report_file_name $reports/check_placement.json
lassign [tie_reach] tie_cells tie_longest tie_net
set stream [open $reports/ties.txt w]
puts $stream "before the split: $tie_before"
puts $stream "placed: $tie_cells tie cells ($tie_new added), longest tie net $tie_net, [format %.1f $tie_longest] um from its tie cell to a load"
close $stream


# signal layers (Requirements, 6)
set_routing_layers -signal M2-M7
write_db $moc_build/3_place.odb
step "database written"

# timing per mode
set mode_figures {}
foreach mode {func capture shift} {
  set ::env(MOC_PLACE_MODE) $mode
  exec openroad -no_init -no_splash -threads $moc_threads -exit [info script] > $reports/timing_$mode.log 2>@1
  unset ::env(MOC_PLACE_MODE)
  set stream [open $reports/timing_$mode.csv]
  lappend mode_figures $mode [lrange [split [read $stream] "\n"] 1 end]
  close $stream
}

# channel and band densities
proc region_density {x1 y1 x2 y2} {
  set padded [dict create]
  foreach name [moc_padded_masters] {
    dict set padded $name 1
  }
  set site [[[lindex [$::block getRows] 0] getSite] getWidth]
  set area 0.0
  set padded_area 0.0
  set units [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set pad [expr {[dict exists $padded [$master getName]] ? $site : 0}]
    set width [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    set padded_width [expr {min([$box xMax] + $pad, $x2) - max([$box xMin] - $pad, $x1)}]
    set height [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
    if {$height <= 0 || $padded_width <= 0} continue
    if {$width > 0} {
      set area [expr {$area + double($width) * $height}]
      set path [split [$inst getName] /]
      dict incr units [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    }
    set padded_area [expr {$padded_area + double($padded_width) * $height}]
  }
  set total [expr {double($x2 - $x1) * ($y2 - $y1)}]
  set top [lrange [lsort -stride 2 -index 1 -integer -decreasing $units] 0 7]
  list [expr {$area / $total}] [expr {$padded_area / $total}] $top
}
set stream [open $reports/density.txt w]
puts $stream "region,x1_um,y1_um,x2_um,y2_um,density,density_padded,cells_by_unit"
set index 0
foreach box $channels {
  lassign $box x1 y1 x2 y2
  lassign [region_density {*}$box] density padded units
  puts $stream "ring_channel_$index,[um $x1],[um $y1],[um $x2],[um $y2],[format %.3f $density],[format %.3f $padded],$units"
  foreach side {west east} strip [list [list $x1 $y1 [expr {$x1 + $channel_open}] $y2] [list [expr {$x2 - $channel_open}] $y1 $x2 $y2]] {
    lassign [region_density {*}$strip] density padded units
    puts $stream "ring_channel_${index}_$side,[join [lmap value $strip {um $value}] ,],[format %.3f $density],[format %.3f $padded],$units"
  }
  incr index
}
set band [list $ring_west [expr {$ring_top + $halo}] [$core xMax] [expr {$ring_top + $halo + $rotator_band}]]
lassign [region_density {*}$band] density padded units
puts $stream "rotator_band,[join [lmap value $band {um $value}] ,],[format %.3f $density],[format %.3f $padded],$units"
close $stream
report_cell_usage -file $reports/cell_usage.txt

# project checks on the database
foreach {name script} {l_util l_util.py slvt_share slvt_share.py rules check_rules.py} {
  catch {exec openroad -python -no_init -no_splash scripts/$script $moc_build/3_place.odb} output
  set stream [open $reports/$name.txt w]
  puts $stream [string trim $output]
  close $stream
}

# placement picture
proc write_png {file width height rows} {
  set data ""
  foreach row $rows {
    append data \x00 $row
  }
  set chunk {{type body} {
    set crc [zlib crc32 $type$body]
    return [binary format Ia4a*I [string length $body] $type $body $crc]
  }}
  set stream [open $file wb]
  puts -nonewline $stream "\x89PNG\r\n\x1a\n"
  puts -nonewline $stream [apply $chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $stream [apply $chunk IDAT [zlib compress $data 9]]
  puts -nonewline $stream [apply $chunk IEND ""]
  close $stream
}
set die [$block getDieArea]
set scale 4.0
set width [expr {int(ceil([um [$die xMax]] * $scale))}]
set height [expr {int(ceil([um [$die yMax]] * $scale))}]
set rows [lrepeat $height [string repeat \xff\xff\xff $width]]
set colours [dict create macro \x60\x60\x60 flop \x30\x60\xd0 clock_gate \xd0\x20\x20 \
  four_input \xe0\x90\x20 other \x40\xa0\x40 physical \xc0\xc0\xc0]
set classes [moc_liberty_classes]
proc paint {x1 y1 x2 y2 colour} {
  set left [expr {int([um $x1] * $::scale)}]
  set right [expr {max($left, int([um $x2] * $::scale) - 1)}]
  set top [expr {$::height - 1 - int([um $y2] * $::scale)}]
  set bottom [expr {$::height - 1 - int([um $y1] * $::scale)}]
  set fill [string repeat $colour [expr {$right - $left + 1}]]
  for {set y [expr {max(0, $top)}]} {$y <= min($bottom, $::height - 1)} {incr y} {
    lset ::rows $y [string replace [lindex $::rows $y] [expr {3 * $left}] [expr {3 * $right + 2}] $fill]
  }
}

# clip quarter in grey
paint [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}] [$die xMax] [$die yMax] \xe8\xe8\xe8
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[dict exists $classes [$master getName]]} {
    set kind [dict get $classes [$master getName]]
    if {$kind eq "sequential"} {
      set kind flop
    }
  } elseif {[llength [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]] == 0} {
    set kind physical
  } else {
    set kind other
  }
  set box [$inst getBBox]
  paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $colours $kind]
}
write_png $reports/place.png $width $height $rows

# global route estimate, not saved
step "global route estimate"
set_routing_layers -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
# The report exists only when some gcell overflows.
set congestion ""
if {[file exists $reports/congestion.rpt]} {
  set stream [open $reports/congestion.rpt]
  set congestion [read $stream]
  close $stream
}
set mouth [dbu 5]
set mouths {}
foreach box $channels {
  lassign $box x1 y1 x2 y2
  lappend mouths [list $x1 [expr {$y2 - $mouth}] $x2 [expr {$y2 + $mouth}]]
}
set congested 0
set in_mouths 0
foreach {match x1 y1 x2 y2} [regexp -all -inline {\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)} $congestion] {
  incr congested
  foreach box $mouths {
    lassign $box mx1 my1 mx2 my2
    if {[dbu $x2] > $mx1 && [dbu $x1] < $mx2 && [dbu $y2] > $my1 && [dbu $y1] < $my2} {
      incr in_mouths
      break
    }
  }
}

# stage summary
set stream [open $reports/stage.txt w]
puts $stream "run time [expr {[clock seconds] - $start_time}] s"
foreach {mode lines} $mode_figures {
  foreach line $lines {
    if {$line ne ""} {
      puts $stream "$mode,$line"
    }
  }
}
puts $stream "padded masters $padded_masters"
puts $stream "congested gcells $congested, at the ring channels' mouths $in_mouths"
close $stream
step "done"
