set input $::env(BUILD_DIR)/floorplan.odb
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# each functional flip-flop takes the scan twin of its size and flavour,
# which stores D and drives QN as the plain flip-flop does, so D, CLK and QN
# keep their nets and only SE and SI are new. flip-flops with an asynchronous
# reset, the reset synchronisers, have no twin and stay off the chains.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge size flavour]} {
    if {[regexp {^DFF} $master]} {
      incr kept
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for $master ([$inst getName])"
  }

  # the twin has two more pins, so the cell is made anew under the same name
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
puts "scan: $swapped flip-flops swapped to scan twins, $kept left as they are"

write_db $build/scan.odb
write_def $build/scan.def
