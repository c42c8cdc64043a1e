# Karri-CMP port register ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set eco_results $::env(ECO_RESULTS)
set block [ord::get_db_block]

# Extract the slow corner as sign-off does and read the 120 MHz
# constraints, which give the same clock arrivals as the 140 MHz ones
source $::env(PROJECT_DIR)/flow/extract.tcl
extract_corner slow $eco_results/eco_slow.spef
set ::clock_tree_built 1
set directory [pwd]
cd $::env(PROJECT_DIR)
read_sdc constraints/func.sdc
cd $directory

# Find the registers on the functional ports' timed paths
set registers [dict create]
foreach {side ports} [list -from [get_ports {pix* out_ready}] -to [get_ports {out_valid out_last out_data*}]] {
  foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set point [expr {$side eq "-from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    set cell [get_cells -quiet -of_objects $point]
    if {[llength $cell] && [string match sg13g2_*dfr* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] $cell
    }
  }
}

# Compare each one's clock arrival with the registers' mean, as sign-off does
lassign [::clock_arrival::measure clk] name pins means
set corner [lindex [dict keys $means] 0]
set mean [expr {[dict get $means $corner] * 1e9}]
set late_limit [expr {$mean + 0.45}]
set early_limit [expr {$mean - 0.45}]
set early {}
dict for {register cell} $registers {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner] * 1e9}]
  if {$arrival < $early_limit} {
    lappend early [list $register $arrival [sta::sta_to_db_inst $cell]]
  } elseif {$arrival > $late_limit} {
    puts [format "ECO: %s at %.3f ns, mean %.3f ns, late, left as it is" $register $arrival $mean]
  }
}
puts [format "ECO: %d port registers, mean arrival %.3f ns at slow, %d earlier than %.3f ns" \
  [dict size $registers] $mean [llength $early] $early_limit]

# Take out the plain fill, which leaves the decap cells in place
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "ECO: $fill fill cells taken out"

# Put a chain of sg13g2_buf_1 ahead of each early register's clock pin, to
# bring it to 0.3 ns before the mean. One such buffer on a short net takes
# about 0.12 ns at slow.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set master [[ord::get_db] findMaster sg13g2_buf_1]
set touched {}
set added {}
foreach entry $early {
  lassign $entry register arrival inst
  set stages [expr {int(ceil(($mean - 0.3 - $arrival) / 0.12))}]
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  lappend touched $net
  $pin disconnect
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "clkport_[incr ::eco_index]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    lappend added $buffer
    lappend touched $net
  }
  $pin connect $net
  puts [format "ECO: %s at %.3f ns, %.3f ns before the mean, %d buffers ahead of its clock pin" \
    $register $arrival [expr {$mean - $arrival}] $stages]
}

# Legalize the new buffers with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the touched nets again in place, with the nets that ECO_REROUTE
# lists, such as those whose wires the router could not read in a first
# attempt (DRT-1010)
if {[info exists ::env(ECO_REROUTE)] && [file exists $::env(ECO_REROUTE)]} {
  set handle [open $::env(ECO_REROUTE)]
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if {$name eq ""} continue
    if {$net eq "NULL"} {
      error "ECO: no net $name to route again"
    }
    lappend touched $net
  }
  close $handle
}
set rerouted 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: wires taken off $rerouted nets"
global_route -end_incremental
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the result as the fill stage of the ECO's own flow variant
write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
file copy -force $eco_results/6_1_fill.sdc $eco_results/6_final.sdc
puts "ECO: [llength $added] buffers added, [llength $touched] nets routed again"
