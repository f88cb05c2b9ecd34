# SRAM CLOCK PINS OFF THE TREE
# The SRAM clock pins are taken off their net while the tree is built and
# hung on the register tree afterwards. As sinks of their own they would get a
# separate macro branch whose arrival differs from the flops', and hold into
# the SRAM inputs would then cost many buffers.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
