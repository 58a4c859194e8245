set input $::env(BUILD_DIR)/base.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source scripts/eco_steps.tcl
source flow/spare_cells.tcl

# Metal-only change from the routed tile: the sticky saturation flag of
# TILE_STATUS bit 2, built from spare cells alone and routed on its own nets.
set patch_db $build/final.odb
set patch_report $build/reports/patch.txt
set markers_report $build/reports/patch_drc.rpt
set congestion $build/reports/patch_congestion.rpt
file delete $patch_db $build/final.def $patch_report $markers_report $congestion

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_args [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -or_seed $route_seed -output_drc $markers_report -verbose 1]
set eco_case_ports [list $scan_enable]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# instances by name, with escapes taken out
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
proc instance {name} {
  if {![dict exists $::instances $name]} {
    error "patch: no instance $name"
  }
  return [dict get $::instances $name]
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A signal is a net and a flag for its sense: 1 where the net carries the
# complement. Every register here has QN alone, so the sense comes from the
# pin that drives the net.
set taps {}
proc register_signal {label name} {
  set inst [instance $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set inverted [expr {$pin in {QN QNB}}]
    lappend ::taps [list $label [[$iterm getNet] getName] $name/$pin]
    return [list [$iterm getNet] $inverted]
  }
  error "patch: $name drives no net"
}

# spares still free, by kind
set free [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst spare]
  if {$property eq "NULL" || [string match *_tie_* [$inst getName]]} {
    continue
  }
  dict lappend free [spare_kind [[$inst getMaster] getName]] $inst
}
set spares_before [dict map {kind cells} $free {llength $cells}]
set used {}

proc centroid {places} {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  set count [llength $places]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# places of the pins on a signal's net
proc signal_places {signal} {
  set places {}
  foreach iterm [[lindex $signal 0] getITerms] {
    lappend places [pin_place $iterm]
  }
  return $places
}

proc take_spare {kind place function} {
  if {![dict exists $::free $kind] || ![llength [dict get $::free $kind]]} {
    error "patch: no spare $kind is left for $function"
  }
  lassign $place x y
  set best {}
  foreach inst [dict get $::free $kind] {
    lassign [$inst getLocation] left bottom
    set distance [expr {abs($left - $x) + abs($bottom - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set cells [dict get $::free $kind]
  set index [lsearch -exact $cells $best]
  dict set ::free $kind [lreplace $cells $index $index]

  # A used spare is a spare no longer, so the spare check stops following it.
  regexp {^spare_(\d+)_} [$best getName] -> group
  lappend ::used [list $group [$best getName] [[$best getMaster] getName] $function]
  odb::dbProperty_destroy [odb::dbStringProperty_find $best spare]
  set count [odb::dbIntProperty_find $::block spare_cells]
  $count setValue [expr {[$count getValue] - 1}]
  return $best
}

# The spares and their tie nets are dont_touch, so each pin is moved with
# that lifted and then given back.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# the named inputs of a spare moved off its tie onto the given nets
set patch_nets 0
proc connect_spare {inst inputs} {
  foreach {pin net} $inputs {
    rewire [pin_of $inst $pin] $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block [format "patch_status_%02d" $::patch_nets]]
    incr ::patch_nets
    rewire $output $net
  }
  return [$output getNet]
}

# one gate from spares on the given signals, named pins in master order
proc spare_gate {kind function signals} {
  set places {}
  foreach signal $signals {
    lappend places {*}[signal_places $signal]
  }
  set inst [take_spare $kind [centroid $places] $function]
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    lappend pins [$mterm getName]
  }
  set inputs {}
  foreach pin [lrange $pins 0 [expr {[llength $signals] - 1}]] signal $signals {
    lappend inputs $pin [lindex $signal 0]
  }
  return [connect_spare $inst $inputs]
}

# a spare with its inputs given by pin, unnamed pins left on the tie
proc spare_pins {kind function inputs} {
  set places {}
  foreach {pin signal} $inputs {
    lappend places {*}[signal_places $signal]
  }
  set inst [take_spare $kind [centroid $places] $function]
  set nets {}
  foreach {pin signal} $inputs {
    lappend nets $pin [lindex $signal 0]
  }
  return [connect_spare $inst $nets]
}

set inverted_nets [dict create]
proc complement {signal function} {
  lassign $signal net inverted
  set name [$net getName]
  if {![dict exists $::inverted_nets $name]} {
    dict set ::inverted_nets $name [spare_gate inv "not $function" [list $signal]]
  }
  return [list [dict get $::inverted_nets $name] [expr {!$inverted}]]
}

proc sense {signal wanted function} {
  if {[lindex $signal 1] == $wanted} {
    return $signal
  }
  return [complement $signal $function]
}

# Two-input trees of NAND2 and NOR2, each level working on the sense that
# the level below left: AND of two true signals is a NAND2 with its output
# inverted, AND of two complements a NOR2 with its output true, and OR the
# other way round, so every gate flips the sense. Signals of one sense are paired first, nearest together.
proc tree {operation signals function} {
  while {[llength $signals] > 1} {
    set next {}
    set true {}
    set complements {}
    foreach signal $signals {
      if {[lindex $signal 1]} {
        lappend complements $signal
      } else {
        lappend true $signal
      }
    }
    if {[llength $true] % 2 && [llength $complements] % 2} {
      lappend true [complement [lindex $complements end] $function]
      set complements [lrange $complements 0 end-1]
    }
    foreach group [list $true $complements] {
      while {[llength $group] > 1} {
        set first [lindex $group 0]
        set group [lrange $group 1 end]
        set here [centroid [signal_places $first]]
        set best 0
        set best_distance {}
        for {set index 0} {$index < [llength $group]} {incr index} {
          lassign [centroid [signal_places [lindex $group $index]]] x y
          set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        set second [lindex $group $best]
        set group [lreplace $group $best $best]
        set inverted [lindex $first 1]
        if {($operation eq "and") == !$inverted} {
          set kind nand2
        } else {
          set kind nor2
        }
        set net [spare_gate $kind "$operation of $function" [list $first $second]]
        lappend next [list $net [expr {!$inverted}]]
      }
      lappend next {*}$group
    }
    set signals $next
  }
  return [lindex $signals 0]
}

proc negate {signal} {
  return [list [lindex $signal 0] [expr {![lindex $signal 1]}]]
}

set before [layout_state]
set timing_before [extracted_timing $build/patch.spef]
puts [timing_line before $timing_before]
global_route -start_incremental

# registers that the change reads
set reset [register_signal reset_n {reset_n$_DFF_P_}]
set request [register_signal cfg_req_q {cfg_req_q$_DFF_P_}]
set write [register_signal cfg_write_q {cfg_write_q$_DFF_P_}]
set wdata [register_signal {cfg_wdata_q[2]} {cfg_wdata_q[2]$_DFF_P_}]
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address [register_signal "cfg_addr_q\[$bit\]" "cfg_addr_q\[$bit\]\$_DFF_P_"]
}
set engines 0
while {[dict exists $instances "u_fitter.g_engine\[$engines\].u_engine.overflow\$_DFF_P_"]} {
  set prefix "u_fitter.g_engine\[$engines\].u_engine"
  lappend overflow [register_signal "engine_overflow\[$engines\]" "$prefix.overflow\$_DFF_P_"]
  lappend valid [register_signal "engine_valid\[$engines\]" "$prefix.sum_valid\$_DFF_P_"]
  incr engines
}

# result writes, the enables of the result clock gates
set chains 0
while {[dict exists $instances "u_fitter.g_result\[$chains\].u_result_gate.u_icg"]} {
  incr chains
}
if {!$engines || !$chains} {
  error "patch: found $engines engines and $chains result gates"
}
set per_engine [expr {($chains + $engines - 1) / $engines}]
set enables [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set gate "u_fitter.g_result\[$chain\].u_result_gate.u_icg"
  set net [[pin_of [instance $gate] ENA] getNet]
  set home [expr {$chain / $per_engine}]
  lappend taps [list "result_write\[$chain\]" [$net getName] $gate/ENA]
  dict set enables $home [$net getName] $net
}

# status address, bit 4 alone set
set decode [list $request]
for {set bit 0} {$bit < 12} {incr bit} {
  set signal [lindex $address $bit]
  lappend decode [expr {$bit == 4 ? $signal : [negate $signal]}]
}
set status [tree and $decode "status access"]

# the flag register, nearest to the logic around it
set flop_places {}
foreach net [dict values [dict merge {*}[dict values $enables]]] {
  lappend flop_places [centroid [signal_places [list $net 0]]]
}
foreach signal [list $status $reset $write] {
  lappend flop_places [centroid [signal_places $signal]]
}
set flag [take_spare sdfh [centroid $flop_places] "u_regs.saturated"]
set saturated [list [[pin_of $flag QN] getNet] 1]
if {[lindex $saturated 0] eq "NULL"} {
  set net [odb::dbNet_create $block patch_status_flag]
  rewire [pin_of $flag QN] $net
  set saturated [list $net 1]
}
lappend taps [list saturated [[lindex $saturated 0] getName] [$flag getName]/QN]

# The result writes arrive late in the cycle, so each write net is ANDed
# once with the OR of its engines' valid overflows, which come straight from
# registers, and only four levels lie between a write and the flag: AOI22,
# NAND2, NOR2, OAI22.
set engine_events {}
for {set engine 0} {$engine < $engines} {incr engine} {
  lappend engine_events [tree and [list [lindex $valid $engine] [lindex $overflow $engine]] "overflow of engine $engine"]
}
set homes [dict create]
dict for {engine nets} $enables {
  dict for {name net} $nets {
    dict lappend homes $name $engine
  }
}
set gates [dict create]
set products {}
dict for {name engine_list} $homes {
  set key [lsort -integer $engine_list]
  if {![dict exists $gates $key]} {
    set inputs [lmap engine $key {lindex $engine_events $engine}]
    dict set gates $key [sense [tree or $inputs "overflow of engines $key"] 0 "overflow of engines $key"]
  }
  set net [$block findNet $name]
  lappend products [list [lindex [centroid [signal_places [list $net 0]]] 0] [list $net 0] [dict get $gates $key]]
}
set products [lsort -integer -index 0 $products]
set sums {}
for {set index 0} {$index < [llength $products]} {incr index 2} {
  set inputs {}
  foreach product [lrange $products $index [expr {$index + 1}]] pins {{A1 A2} {B1 B2}} {
    if {$product ne ""} {
      lappend inputs [lindex $pins 0] [lindex $product 1] [lindex $pins 1] [lindex $product 2]
    }
  }
  lappend sums [list [spare_pins aoi22 "saturation event" $inputs] 1]
}

# The flag is kept unless cleared, as one more term of the OR. The clear is
# decoded in one tree of its own, four levels deep, since the status decode
# and two more levels behind it missed the cycle.
set clear [tree and [concat $decode [list $write $wdata]] "status clear"]
lappend sums [sense [tree and [list $saturated [negate $clear]] "flag hold"] 1 "flag hold"]
if {[llength $sums] > 8} {
  error "patch: [llength $sums] terms for the flag, the tree takes 8"
}
set half [expr {([llength $sums] + 1) / 2}]
set low [tree or [lrange $sums 0 [expr {$half - 1}]] "flag set"]
set high [tree or [lrange $sums $half end] "flag set"]
set reset_low [sense $reset 1 "core reset"]
set next [spare_pins oai22 "flag next" [list A1 [sense $low 1 "flag set"] A2 $reset_low B1 [sense $high 1 "flag set"] B2 $reset_low]]
rewire [pin_of $flag D] $next

# read of bit 2, into the data net of the read register
set read [tree and [list $status [negate $write] $saturated] "status read"]
set read_register [instance {u_regs.cfg_rdata[2]$_DFFE_PP_}]
set read_data [pin_of $read_register D]
set old_data [list [$read_data getNet] 0]
lappend taps [list "read data bit 2" [[lindex $old_data 0] getName] [$read_register getName]/D]
set new_data [sense [tree or [list $old_data $read] "read data bit 2"] 0 "read data bit 2"]
rewire $read_data [lindex $new_data 0]

# only the changed nets lose their wires and are routed again
set edited [layout_state]
set changes [instance_changes $before $edited]
set touched [touched_nets $before $edited $changes]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $congestion
set overflow_edges [violation_count $congestion]
if {$overflow_edges} {
  error "patch: global routing left $overflow_edges congested gcell edges, listed in $congestion"
}
route_again $route_args
if {![file exists $markers_report]} {
  error "patch: the router wrote no report of its markers"
}
set markers [violation_count $markers_report]

set timing_after [extracted_timing $build/patch.spef]
puts [timing_line after $timing_after]
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {capacitance fanout} \
  > $build/reports/patch_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 > $build/reports/patch_hold.txt
set after [layout_state]
set changes [instance_changes $before $after]
set rerouted [changed_wires $before $after $touched]
set spares_after [dict map {kind cells} $free {llength $cells}]

# report
set report [open $patch_report w]
puts $report [format "patch: %d instances added, %d removed, %d resized, %d moved, %d nets rerouted, %d router markers" \
  [llength [dict get $changes added]] [llength [dict get $changes removed]] [llength [dict get $changes resized]] \
  [llength [dict get $changes moved]] [llength $rerouted] $markers]
puts $report ""
puts $report [format "%-8s %10s %10s %10s %6s %6s %6s %6s" "" "setup SS" "hold SS" "hold FF" slew cap fanout scan]
foreach {label figures} [list before $timing_before after $timing_after] {
  puts $report [format "%-8s %10.1f %10.1f %10.1f %6d %6d %6d %6d" $label \
    [dict get $figures setup_slow] [dict get $figures hold_slow] [dict get $figures hold_fast] \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout] \
    [dict get $figures scan_trees]]
}
puts $report ""
foreach tap $taps {
  puts $report [format "tap %-20s %-16s %s" {*}$tap]
}
puts $report ""
foreach spare $used {
  puts $report [format "spare group %s %-22s %-20s %s" {*}$spare]
}
puts $report ""
foreach kind [lsort [dict keys $spares_before]] {
  puts $report [format "spares %-5s %3d of %3d left" $kind [dict get $spares_after $kind] [dict get $spares_before $kind]]
}
puts $report ""
foreach kind {added removed resized moved} {
  foreach name [lsort -dictionary [dict get $changes $kind]] {
    puts $report "$kind $name [dict get $changes masters $name]"
  }
}
foreach name [lsort -dictionary $rerouted] {
  puts $report "rerouted $name"
}
close $report
puts "patch: [llength $used] spares used, [llength $rerouted] nets rerouted, $markers router markers"

# The change must stay in metal: any cell added, removed, resized or moved
# stops the stage.
set moved_cells [concat [dict get $changes added] [dict get $changes removed] [dict get $changes resized] [dict get $changes moved]]
if {[llength $moved_cells]} {
  error "patch: [llength $moved_cells] cells changed outside the spares' wiring, first [lindex $moved_cells 0]"
}
if {$markers} {
  error "patch: routing left $markers markers, listed in $markers_report"
}
set losses [timing_losses $timing_before $timing_after]
if {[llength $losses]} {
  error "patch: the patched layout times worse than the base: [join $losses {, }]"
}

write_db $patch_db
write_def $build/final.def
