# ============================================================================
# cts.tcl
# Clock wire model and SRAM clock pins before CTS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock wire model
# ----------------------------------------------------------------------------

# The platform models clock wires at 51 ohm/um. The clock is routed on M4
# to M7, and M5 has 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Left on the clock nets, the SRAMs would get a macro tree of their own,
# clocked well ahead of the registers that drive their inputs. Their clock
# pins are taken off here and hung on the register tree after it is built.
set ::sram_clock_pins {}
set block [ord::get_db_block]

# The register files' write clock is not a register clock in their Liberty,
# so every pin of a macro on the net of its register clock goes.
foreach pin [all_registers -clock_pins] {
  set pin_path [get_full_name $pin]
  set split [string last / $pin_path]
  set inst [$block findInst [string range $pin_path 0 [expr {$split - 1}]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }

  set net [[$inst findITerm [string range $pin_path [expr {$split + 1}] end]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}

puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
foreach entry $::sram_clock_pins {
  puts "  [join $entry {  }]"
}
