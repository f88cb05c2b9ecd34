# REPLAY SRAM CLOCKS OFF THE TREE
# The tree builder would give the two replay SRAMs a macro branch of their
# own, clocked well apart from the tracker flops around them, and hold into
# their inputs would then need many buffers. Their clock pins are taken off
# while the tree is built and hung on the register tree afterwards. The
# partitions stay on the tree, which balances them by the insertion delay
# that their timing views give.
set block [ord::get_db_block]
set ::replay_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 741 "[$inst getName]/clk is not connected"
  }
  lappend ::replay_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "Replay SRAM clock pins off the tree: [llength $::replay_clock_pins]"
