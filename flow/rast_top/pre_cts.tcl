# The tree builder would give the srams a macro tree of their own, clocked well ahead of the registers
# around them. Their clock pins are taken off the net here and joined to the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::sram_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
