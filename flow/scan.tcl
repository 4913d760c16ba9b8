# Minette-DUP scan flip-flops

source flow/libraries.tcl

read_verilog $flow_dir/synth.v
link_design minette_dup

# swap flip-flops for scan cells
# Every DFFHQN becomes the SDFH of the same size, whose SE pin joins
# scan_en. The two cells differ in pins, so each flip-flop is rebuilt under
# its own name. SI stays open until the chains are stitched after global
# placement. The two reset synchronizer flip-flops keep their plain cells
# and stay off the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} $master -> size]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {\.sync_(first|second)\$} $name]} {
    lappend skipped $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_cell [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_cell findITerm $pin] connect $net
    }
  }
  [$scan_cell findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped, [llength $skipped] left plain: $skipped"

# check that only the synchronizer is left plain
if {[llength $skipped] != 2} {
  error "scan: expected the two synchronizer flip-flops, found [llength $skipped]"
}
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain != [llength $skipped]} {
  error "scan: $plain plain flip-flops remain, expected [llength $skipped]"
}

write_db $flow_dir/scan.odb
