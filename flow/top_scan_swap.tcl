source [file join [file dirname [info script]] top_settings.tcl]

read_libraries
read_db $build/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Each flip-flop of the top takes the scan twin of its size and flavour. The
# twin stores D and drives QN as the plain cell does, so only SE and SI are
# new. The reset synchronisers' flip-flops have an asynchronous reset and no
# twin, so they stay off the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge size flavour]} {
    if {[regexp {^DFF} $master]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for $master ([$inst getName])"
  }

  # the twin has two more pins, so the cell is made anew under its name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}

# only the reset synchronisers may stay as they are
foreach name $kept {
  if {![regexp {^u_(core|port)_reset\.stage[12]} $name]} {
    error "flip-flop $name has no scan twin and is no reset synchroniser"
  }
}
puts "scan: $swapped flip-flops swapped to scan twins, [llength $kept] reset synchroniser flip-flops kept"

write_db $build/scan.odb
write_def $build/scan.def
