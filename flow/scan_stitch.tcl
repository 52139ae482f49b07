source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# ORDERING

proc scan_distance { a b } {
  if { $a < 0 || $b < 0 } {
    return 0
  }
  return [expr { abs($::scan_x($a) - $::scan_x($b)) + abs($::scan_y($a) - $::scan_y($b)) }]
}

# Position along a Hilbert curve of 2^order cells a side, which runs from
# the lower left corner to the lower right one.
proc scan_hilbert { order x y } {
  set side [expr { 1 << $order }]
  set distance 0
  for { set step [expr { $side >> 1 }] } { $step > 0 } { set step [expr { $step >> 1 }] } {
    set right [expr { ($x & $step) > 0 }]
    set up [expr { ($y & $step) > 0 }]
    incr distance [expr { $step * $step * ((3 * $right) ^ $up) }]
    if { !$up } {
      if { $right } {
        set x [expr { $side - 1 - $x }]
        set y [expr { $side - 1 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $distance
}

# Curves over squares of the group's height, towards the finish, or away
# from the start where the end is free. The order then stays inside each
# cluster of flops between macros and still crosses the group once.
proc scan_space_fill { ids start finish } {
  set count [llength $ids]
  if { $count < 3 } {
    return $ids
  }
  set xs {}
  set ys {}
  foreach id $ids {
    lappend xs $::scan_x($id)
    lappend ys $::scan_y($id)
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width [expr { max($x_high - $x_low, 1) + 1 }]
  set height [expr { max($y_high - $y_low, 1) + 1 }]
  set squares [expr { max(1, int(round(double($width) / $height))) }]
  set square_width [expr { double($width) / $squares }]
  if { $finish >= 0 } {
    set eastward [expr { $::scan_x($finish) >= ($x_low + $x_high) / 2 }]
  } else {
    set eastward [expr { $::scan_x($start) <= ($x_low + $x_high) / 2 }]
  }
  set order 10
  set cells [expr { 1 << $order }]

  set keyed {}
  foreach id $ids {
    set offset [expr { $::scan_x($id) - $x_low }]
    if { !$eastward } {
      set offset [expr { $width - 1 - $offset }]
    }
    set square [expr { min($squares - 1, int($offset / $square_width)) }]
    set x [expr { min($cells - 1, int(($offset - $square * $square_width) / $square_width * $cells)) }]
    set y [expr { min($cells - 1, int(double($::scan_y($id) - $y_low) / $height * $cells)) }]
    lappend keyed [list $id [expr { $square * $cells * $cells + [scan_hilbert $order $x $y] }]]
  }
  set result {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend result [lindex $entry 0]
  }
  return $result
}

# Nearest few points of each point, found in a grid of buckets
proc scan_neighbours { ids extra } {
  set count [llength $ids]
  set xs {}
  set ys {}
  foreach id $ids {
    lappend xs $::scan_x($id)
    lappend ys $::scan_y($id)
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set area [expr { max(1.0, double([tcl::mathfunc::max {*}$xs] - $x_low) * ([tcl::mathfunc::max {*}$ys] - $y_low)) }]
  set cell [expr { max(1, int(2.0 * sqrt($area / $count))) }]
  array set bucket {}
  foreach id $ids {
    lappend bucket([expr { ($::scan_x($id) - $x_low) / $cell }],[expr { ($::scan_y($id) - $y_low) / $cell }]) $id
  }
  set result [dict create]
  foreach id [concat $ids $extra] {
    if { $id < 0 } {
      continue
    }
    set column [expr { int(floor(double($::scan_x($id) - $x_low) / $cell)) }]
    set row [expr { int(floor(double($::scan_y($id) - $y_low) / $cell)) }]
    set candidates {}
    for { set reach 2 } { $reach < 64 } { incr reach 2 } {
      set candidates {}
      for { set i [expr { $column - $reach }] } { $i <= $column + $reach } { incr i } {
        for { set j [expr { $row - $reach }] } { $j <= $row + $reach } { incr j } {
          if { [info exists bucket($i,$j)] } {
            foreach other $bucket($i,$j) {
              if { $other != $id } {
                lappend candidates [list $other [scan_distance $id $other]]
              }
            }
          }
        }
      }
      if { [llength $candidates] >= 8 || [llength $candidates] >= $count - 1 } {
        break
      }
    }
    set nearest {}
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 7] {
      lappend nearest [lindex $candidate 0]
    }
    dict set result $id $nearest
  }
  return $result
}

# 2-opt on a path whose two ends stay fixed
proc scan_two_opt { path } {
  set length [llength $path]
  if { $length < 5 } {
    return $path
  }
  set neighbours [scan_neighbours [lrange $path 1 end-1] [list [lindex $path 0] [lindex $path end]]]
  for { set i 0 } { $i < $length } { incr i } {
    set position([lindex $path $i]) $i
  }
  for { set pass 0 } { $pass < 30 } { incr pass } {
    set improved 0
    for { set i 0 } { $i < $length - 1 } { incr i } {
      set a [lindex $path $i]
      if { $a < 0 } {
        continue
      }
      foreach c [dict get $neighbours $a] {
        set b [lindex $path [expr { $i + 1 }]]
        set j $position($c)
        if { $j > $i + 1 && $j < $length - 1 } {
          set d [lindex $path [expr { $j + 1 }]]
          set first [expr { $i + 1 }]
          set last $j
          set gain [expr { [scan_distance $a $b] + [scan_distance $c $d] - [scan_distance $a $c] - [scan_distance $b $d] }]
        } elseif { $j < $i - 1 } {
          set d [lindex $path [expr { $j + 1 }]]
          set first [expr { $j + 1 }]
          set last $i
          set gain [expr { [scan_distance $c $d] + [scan_distance $a $b] - [scan_distance $c $a] - [scan_distance $d $b] }]
        } else {
          continue
        }
        if { $gain <= 0 } {
          continue
        }
        set segment [lreverse [lrange $path $first $last]]
        set path [lreplace $path $first $last {*}$segment]
        for { set k $first } { $k <= $last } { incr k } {
          set position([lindex $path $k]) $k
        }
        set improved 1
        break
      }
    }
    if { !$improved } {
      break
    }
  }
  return $path
}

# Or-opt, which moves runs of one to three flops next to a near neighbour
proc scan_or_opt { path } {
  set length [llength $path]
  if { $length < 6 } {
    return [list $path 0]
  }
  set neighbours [scan_neighbours [lrange $path 1 end-1] {}]
  set moves 0
  for { set i 1 } { $i < $length - 1 } { incr i } {
    foreach run {1 2 3} {
      set last [expr { $i + $run - 1 }]
      if { $last > $length - 2 } {
        break
      }
      set head [lindex $path $i]
      set tail [lindex $path $last]
      set before [lindex $path [expr { $i - 1 }]]
      set after [lindex $path [expr { $last + 1 }]]
      set removal [expr { [scan_distance $before $head] + [scan_distance $tail $after] - [scan_distance $before $after] }]
      set best 0
      set best_move {}
      foreach end [list $head $tail] {
        foreach u [dict get $neighbours $end] {
          set j [lsearch -exact $path $u]
          if { $j >= $i - 1 && $j <= $last } {
            continue
          }
          foreach {left right} [list [expr { $j - 1 }] $j $j [expr { $j + 1 }]] {
            if { $left < 0 || $right > $length - 1 || ($left >= $i - 1 && $left <= $last) } {
              continue
            }
            set a [lindex $path $left]
            set b [lindex $path $right]
            set keep [expr { [scan_distance $a $b] }]
            set forward [expr { $removal - ([scan_distance $a $head] + [scan_distance $tail $b] - $keep) }]
            set backward [expr { $removal - ([scan_distance $a $tail] + [scan_distance $head $b] - $keep) }]
            if { $forward > $best } {
              set best $forward
              set best_move [list $a 0]
            }
            if { $backward > $best } {
              set best $backward
              set best_move [list $a 1]
            }
          }
        }
      }
      if { $best_move eq "" } {
        continue
      }
      lassign $best_move a reversed
      set segment [lrange $path $i $last]
      if { $reversed } {
        set segment [lreverse $segment]
      }
      set path [lreplace $path $i $last]
      set j [lsearch -exact $path $a]
      set path [linsert $path [expr { $j + 1 }] {*}$segment]
      incr moves
      break
    }
  }
  return [list $path $moves]
}

# Order of a group from start to finish, where -1 leaves the end free
proc scan_order { ids start finish } {
  if { [llength $ids] == 0 } {
    return {}
  }
  set path [concat [list $start] [scan_space_fill $ids $start $finish] [list $finish]]
  for { set round 0 } { $round < 10 } { incr round } {
    set path [scan_two_opt $path]
    lassign [scan_or_opt $path] path moves
    if { $moves == 0 } {
      break
    }
  }
  return [scan_pair_first_stages [lrange $path 1 end-1]]
}

# Each synchroniser's first stage goes right before its own second stage, so
# that its output feeds that flop alone, in shift as in the other modes
# (the synchroniser scheme of the crossings check).
proc scan_emit_with_first { id held members } {
  upvar $members seen
  set out {}
  if { [dict exists $held $id] } {
    set out [scan_emit_with_first [dict get $held $id] $held seen]
  }
  lappend out $id
  return $out
}

proc scan_pair_first_stages { order } {
  set members [dict create]
  foreach id $order {
    dict set members $id 1
  }
  set held [dict create]
  foreach id $order {
    if { [info exists ::scan_second($id)] && [dict exists $members $::scan_second($id)] } {
      dict set held $::scan_second($id) $id
    }
  }
  set out {}
  foreach id $order {
    if { [info exists ::scan_second($id)] && [dict exists $members $::scan_second($id)] } {
      continue
    }
    set out [concat $out [scan_emit_with_first $id $held members]]
  }
  if { [llength $out] != [llength $order] } {
    error "scan stitch: pairing first stages changed a group from [llength $order] to [llength $out] flops"
  }
  return $out
}

# A synchroniser's first stage may not end a group that a lockup latch or
# the scan output follows, so the last other flop moves behind it.
proc scan_end_off_first_stage { order } {
  for { set k [expr { [llength $order] - 1 }] } { $k >= 0 } { incr k -1 } {
    if { !$::scan_first([lindex $order $k]) } {
      break
    }
  }
  if { $k < 0 } {
    error "scan stitch: a group holds only synchroniser first stages"
  }
  if { $k == [llength $order] - 1 } {
    return $order
  }
  set moved [lindex $order $k]
  return [concat [lreplace $order $k $k] [list $moved]]
}

# EDITS

proc scan_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_output_net { block inst pin name } {
  set net [scan_pin_net $inst $pin]
  if { $net eq "" } {
    set net [odb::dbNet_create $block $name]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

proc scan_place_near { inst x y } {
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# SCAN PORTS

set inputs [scan_port_insts $block u_scan_in_buf]
set outputs [scan_port_insts $block u_scan_out_buf]
set chain_indices [lsort -integer [dict keys $inputs]]
if { [llength $chain_indices] == 0 || $chain_indices ne [lsort -integer [dict keys $outputs]] } {
  error "scan stitch: scan-in buffers [dict keys $inputs] and scan-out buffers [dict keys $outputs] do not pair up"
}
set chain_count [llength $chain_indices]
set port_insts [concat [dict values $inputs] [dict values $outputs]]

# PLACEMENT

# Stitching runs between the flow's placement without pins and its full
# placement, so that the full placement sees the chains. With every pin on a
# pad the flow skips the first one, so it is run here.
set unplaced 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  puts "scan stitch: $unplaced cells unplaced, placing without pins first"
  set density_args {}
  if { [llength [info commands place_density_with_lb_addon]] > 0 } {
    set density_args [list -density [place_density_with_lb_addon] \
      -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
      -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
  }
  global_placement -skip_io {*}$density_args
}

# SCAN FLIP-FLOPS

set flops {}
set groups [dict create]
set id 0
foreach inst [$block getInsts] {
  if { ![scan_is_scan_flop $inst] } {
    continue
  }
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    error "scan stitch: [$inst getName] is not placed; stitch after global placement"
  }
  set domain [scan_domain $inst]
  if { $domain eq "" } {
    error "scan stitch: the clock of [$inst getName] is not traced to a port"
  }
  set box [$inst getBBox]
  set ::scan_x($id) [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set ::scan_y($id) [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set ::scan_first($id) [scan_is_first_stage $inst]
  set ::scan_inst($id) $inst
  set ::scan_domain($id) $domain
  dict lappend groups $domain $id
  lappend flops $id
  incr id
}
set flop_count [llength $flops]

# Second stage of each synchroniser first stage: the scan flop of the same
# clock whose D it drives. Ordering and band cuts see the pair at the second
# stage's place, so both land in one group.
foreach id $flops {
  set ::scan_id([$::scan_inst($id) getName]) $id
  set ::scan_sort_x($id) $::scan_x($id)
  set ::scan_sort_y($id) $::scan_y($id)
}
set paired 0
set unpaired {}
foreach id $flops {
  set net [scan_pin_net $::scan_inst($id) D]
  if { $net eq "" } {
    continue
  }
  set driver [scan_net_driver [scan_source_net $net]]
  if { $driver eq "" || [scan_is_bterm $driver] } {
    continue
  }
  set name [[$driver getInst] getName]
  if { ![info exists ::scan_id($name)] } {
    continue
  }
  set source $::scan_id($name)
  if { !$::scan_first($source) || [info exists ::scan_second($source)] } {
    continue
  }
  if { $::scan_domain($source) ne $::scan_domain($id) } {
    continue
  }
  set ::scan_second($source) $id
  incr paired
}
foreach id $flops {
  if { $::scan_first($id) && ![info exists ::scan_second($id)] } {
    lappend unpaired [$::scan_inst($id) getName]
  }
}
# a pair sorts at its second stage (chains of stages sort at the last)
foreach id $flops {
  set last $id
  for { set depth 0 } { $depth < 8 && [info exists ::scan_second($last)] } { incr depth } {
    set last $::scan_second($last)
  }
  set ::scan_sort_x($id) $::scan_x($last)
  set ::scan_sort_y($id) $::scan_y($last)
}
puts "scan stitch: $paired synchroniser first stages placed before their second stage"
if { [llength $unpaired] > 0 } {
  puts "scan stitch: warning: first stages without a second stage in scan: [join $unpaired { }]"
}
if { $flop_count < $chain_count } {
  error "scan stitch: $flop_count scan flip-flops for $chain_count chains"
}

# A chain holds the side clock's flops first and the main clock's flops
# after them, with one lockup latch between. Falling-edge flops of the main
# clock start a chain that holds no side-clock flop, so no crossing goes
# without a latch.
set main_clock ""
set main_count 0
foreach domain [dict keys $groups] {
  lassign $domain clock edge
  if { $edge eq "rise" && [llength [dict get $groups $domain]] > $main_count } {
    set main_clock $clock
    set main_count [llength [dict get $groups $domain]]
  }
}
set side_clocks {}
set rising {}
set falling {}
foreach domain [dict keys $groups] {
  lassign $domain clock edge
  if { $edge eq "fall" } {
    if { $clock ne $main_clock } {
      error "scan stitch: falling-edge flops of $clock are not placed in any chain"
    }
    set falling [concat $falling [dict get $groups $domain]]
    continue
  }
  if { $clock ne $main_clock } {
    lappend side_clocks $clock
  }
  set rising [concat $rising [dict get $groups $domain]]
}
if { [llength $side_clocks] > 1 } {
  error "scan stitch: one lockup per chain serves two clocks, found $main_clock and $side_clocks"
}
set side_clock [lindex $side_clocks 0]

# CHAIN BANDS

# Chains run west to east from the scan inputs to the scan outputs, so each
# takes a horizontal band of equal count, southmost band to southmost input.
set by_input {}
foreach index $chain_indices {
  set box [[dict get $inputs $index] getBBox]
  lappend by_input [list $index [$box yMin]]
}
set band_chain {}
foreach entry [lsort -integer -index 1 $by_input] {
  lappend band_chain [lindex $entry 0]
}

set sizes {}
for { set band 0 } { $band < $chain_count } { incr band } {
  lappend sizes [expr { $flop_count / $chain_count + ($band < $flop_count % $chain_count ? 1 : 0) }]
}

set ordered_rising {}
foreach id $rising {
  lappend ordered_rising [list $id $::scan_sort_y($id) $::scan_sort_x($id)]
}
set ordered_rising [lsort -integer -index 1 [lsort -integer -index 2 $ordered_rising]]

proc scan_cut_bands { ordered sizes } {
  set bands {}
  set start 0
  foreach size $sizes {
    set members {}
    foreach entry [lrange $ordered $start [expr { $start + $size - 1 }]] {
      lappend members [lindex $entry 0]
    }
    lappend bands $members
    incr start $size
  }
  return $bands
}

proc scan_has_clock { ids clock } {
  foreach id $ids {
    if { [lindex $::scan_domain($id) 0] eq $clock } {
      return 1
    }
  }
  return 0
}

# Each falling-edge flop starts the chain of the nearest band that holds no
# side-clock flop, ahead of its rising-edge core_clk flops, so that no clock
# domain lies between them and the first rising flop takes its data half a
# cycle later. At the tail, a falling flop would drive the scan output from
# the falling edge: in shift, the output pad's 4.6 ns at 10 pF then exceeds
# the half period left before the 16 ns output budget (run 9: -3.76 ns on
# vout_rgb[4]). A band next to one with side-clock flops is left out too, as
# recutting the bands may move its boundary.
set bands [scan_cut_bands $ordered_rising $sizes]
set side_bands {}
for { set band 0 } { $band < $chain_count } { incr band } {
  if { $side_clock ne "" && [scan_has_clock [lindex $bands $band] $side_clock] } {
    lappend side_bands [expr { $band - 1 }] $band [expr { $band + 1 }]
  }
}
set head_groups [dict create]
foreach id $falling {
  set best ""
  for { set band 0 } { $band < $chain_count } { incr band } {
    if { [lsearch -exact $side_bands $band] >= 0 } {
      continue
    }
    set members [lindex $bands $band]
    set low $::scan_y([lindex $members 0])
    set high $::scan_y([lindex $members end])
    set distance [expr { max(0, $low - $::scan_y($id), $::scan_y($id) - $high) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set chosen $band
    }
  }
  if { $best eq "" } {
    error "scan stitch: every band is near side-clock flops, none can start with the falling-edge flops"
  }
  dict lappend head_groups $chosen $id
}
dict for { band members } $head_groups {
  lset sizes $band [expr { [lindex $sizes $band] - [llength $members] }]
}
set bands [scan_cut_bands $ordered_rising $sizes]

# CHAIN ORDER

# end anchors, -1 for a free end
set anchor $flop_count
set chain_order [dict create]
for { set band 0 } { $band < $chain_count } { incr band } {
  set index [lindex $band_chain $band]
  set box [[dict get $inputs $index] getBBox]
  set ::scan_x($anchor) [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set ::scan_y($anchor) [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set start $anchor
  incr anchor
  set box [[dict get $outputs $index] getBBox]
  set ::scan_x($anchor) [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set ::scan_y($anchor) [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set finish $anchor
  incr anchor

  set side {}
  set main {}
  foreach id [lindex $bands $band] {
    if { [lindex $::scan_domain($id) 0] eq $main_clock } {
      lappend main $id
    } else {
      lappend side $id
    }
  }
  set head {}
  if { [dict exists $head_groups $band] } {
    if { [llength $side] > 0 } {
      error "scan stitch: chain $index holds side-clock flops and falling-edge flops"
    }
    set head [scan_end_off_first_stage [scan_order [dict get $head_groups $band] $start -1]]
    set start [lindex $head end]
  }
  if { [llength $side] > 0 } {
    set side [scan_end_off_first_stage [scan_order $side $start -1]]
    set start [lindex $side end]
  }
  set main [scan_end_off_first_stage [scan_order $main $start $finish]]

  set order [concat $head $side]
  if { [llength $side] > 0 && [llength $main] > 0 } {
    lappend order lockup
  }
  dict set chain_order $index [concat $order $main]
}

# STITCH

foreach inst $port_insts {
  $inst setDoNotTouch 0
}
set lockup_master [$db findMaster $::scan_lockup_master]
set tie_master [$db findMaster [lindex $::scan_tie_high 0]]
set report {}
set lengths {}
foreach index $chain_indices {
  set input [dict get $inputs $index]
  set output [dict get $outputs $index]
  set net [scan_output_net $block $input X "scan_in_$index"]
  set previous $input
  set counts [dict create]
  set lockups 0
  set wire 0
  set box [$input getBBox]
  set last_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set last_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach entry [dict get $chain_order $index] {
    if { $entry eq "lockup" } {
      # The latch is open while the launching clock is low, so the other
      # clock's next rising edge sees the data half a cycle after it changed.
      set first [lindex [dict get $chain_order $index] [expr { [lsearch -exact [dict get $chain_order $index] lockup] + 1 }]]
      set x [expr { ($last_x + $::scan_x($first)) / 2 }]
      set y [expr { ($last_y + $::scan_y($first)) / 2 }]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$index"]
      scan_place_near $latch $x $y
      scan_place_near $tie $x [expr { $y + [[$latch getMaster] getHeight] }]
      set tie_net [odb::dbNet_create $block "scan_lockup_reset_n_$index"]
      [$tie findITerm [lindex $::scan_tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [scan_pin_net $previous CLK]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_q_$index"]
      [$latch findITerm Q] connect $net
      set previous $latch
      incr lockups
      continue
    }
    set inst $::scan_inst($entry)
    scan_connect $inst SCD $net
    set wire [expr { $wire + abs($::scan_x($entry) - $last_x) + abs($::scan_y($entry) - $last_y) }]
    set last_x $::scan_x($entry)
    set last_y $::scan_y($entry)
    dict incr counts $::scan_domain($entry)
    set net [scan_output_net $block $inst Q "scan_q_${index}_[dict size $counts]_[$inst getId]"]
    set previous $inst
  }

  # scan output from the last flop, not the tie
  set tie_net [scan_pin_net $output A]
  if { $tie_net ne "" } {
    [$output findITerm A] disconnect
    set driver [scan_net_driver $tie_net]
    if { $driver ne "" && ![scan_is_bterm $driver] && [llength [$tie_net getITerms]] == 1 &&
         [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  [$output findITerm A] connect $net
  set box [$output getBBox]
  set wire [expr { $wire + abs(([$box xMin] + [$box xMax]) / 2 - $last_x) + abs(([$box yMin] + [$box yMax]) / 2 - $last_y) }]

  set length [llength [dict get $chain_order $index]]
  set length [expr { $length - $lockups }]
  lappend lengths $length
  set first $::scan_inst([lindex [dict get $chain_order $index] 0])
  set last $::scan_inst([lindex [dict get $chain_order $index] end])
  set domains {}
  foreach domain [lsort [dict keys $counts]] {
    lappend domains "[join $domain { }] [dict get $counts $domain]"
  }
  lappend report [format "chain %d: %5d flops, %d lockup, %8.1f um placed scan wire; %s" \
    $index $length $lockups [expr { $wire / double([$block getDbUnitsPerMicron]) }] [join $domains {, }]]
  lappend report "  first [$first getName], last [$last getName]"
}

# Buffer removal keeps a buffer whose output net is untouchable, and buffering
# of the chains' functional nets needs the port buffers' pins free.
foreach inst $port_insts {
  [[$inst findITerm X] getNet] setDoNotTouch 1
}

# supplies of the lockup latches and their ties
global_connect

# REPORT

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr { 100.0 * ($longest - $shortest) / $longest }]
lappend report [format "lengths %d to %d, spread %.2f%% (limit 1%%); %d scan flip-flops" $shortest $longest $spread $flop_count]
foreach line $report {
  puts "scan stitch: $line"
}
if { [info exists ::env(REPORTS_DIR)] && [file isdirectory $::env(REPORTS_DIR)] } {
  set stream [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
  puts $stream [join $report \n]
  close $stream
}
if { $spread > 1.0 } {
  error "scan stitch: chain lengths spread by [format %.2f $spread]%"
}
