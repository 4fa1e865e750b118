# ============================================================
# pre_cts.tcl  SRAM clock pins off the tree, then padding
# ============================================================

# The tree builder gives macros a tree of their own and delays the
# register tree to match it. The SRAM clock pins are therefore taken
# off the clock net here and hung on the register tree's nearest
# leaf once it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "pre_cts: [$inst getName]/$pin is not connected"
    }
    if {[llength [$net getBTerms]] == 0} continue
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

source [file join [file dirname [info script]] padding.tcl]
