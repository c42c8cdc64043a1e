# Karri-CMP clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the tree. They are hung on their own branches
# once the tree is built.
set ::karri_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lappend ::karri_sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::karri_sram_clock_pins] SRAM clock pins taken off the tree"

# Build the core clock's tree, and leave the ring clock's to the tree builder
source $::env(PROJECT_DIR)/flow/clock_build.tcl
set ring_nets {}
set nets [list [[$block findBTerm ring_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend ring_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $ring_nets]]
puts "Clock tree: the tree builder gets the ring clock's nets: $ring_nets"

# Legalize the new buffers and the moved gates
detailed_placement
