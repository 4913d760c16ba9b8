# Scan netlist and pin pairs from a placed database

set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)

# read the placed design
read_db $database
set block [ord::get_db_block]

# write the netlist without physical-only cells
file mkdir [file dirname $netlist]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "scan netlist: $netlist from $database"

# List the bit indices of one scan bus in order of height.
proc indices_by_height {block bus} {
  set pins {}
  foreach term [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$term getName] -> index]} {
      set box [$term getBBox]
      lappend pins [list $index [expr {[$box yMin] + [$box yMax]}]]
    }
  }
  return [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]
}

# pair the scan pins by height
# A chain joins the scan input and the scan output of the same rank by
# height on the west edge. The file gives, for each scan output in index
# order, the scan input that feeds it.
set inputs [indices_by_height $block scan_in]
set outputs [indices_by_height $block scan_out]
if {[llength $inputs] != 32 || [llength $outputs] != 32} {
  error "scan netlist: found [llength $inputs] scan inputs and [llength $outputs] scan outputs"
}
foreach input $inputs output $outputs {
  set source($output) $input
}
set pairs_file [file rootname $netlist].pairs
set channel [open $pairs_file w]
for {set output 0} {$output < 32} {incr output} {
  puts $channel [format %02x $source($output)]
}
close $channel
puts "scan netlist: pin pairs in $pairs_file"
