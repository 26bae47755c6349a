# ==============================================================================
#  place.tcl                       placement, scan stitching and repair
# ==============================================================================

set result $::env(RESULT_DIR)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/margins.tcl
set_thread_count $::env(THREADS)

foreach lib [concat $kit(LIBS_SS) $kit(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Wire model of M2 to M7, derived from this block's own extraction
source $::env(FLOW_DIR)/layer_rc.tcl
set_dont_use $kit(DONT_USE)

# The scan enable is left free until the reports, so that its net gets a buffer tree
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The payload channel cap steers global placement only, since the placement
# checker refuses the fixed taps under it
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ------------------------------------------------------------------------------
#  Scan chains by location
# ------------------------------------------------------------------------------

set stitched [scan_stitch_chains $::env(CORE_CHAINS) $result/chains.txt]
puts "Scan: $stitched flops in [expr {$::env(CORE_CHAINS) + 1}] chains"

# ------------------------------------------------------------------------------
#  Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair on the legal placement, whose wire estimates the later
# stages start from
estimate_parasitics -placement
repair_timing -setup -setup_margin [setup_margin place]
detailed_placement
check_placement

# New buffers need their supply pins, and every endpoint a constraint
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set_case_analysis 0 [get_ports scan_en]
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  error "unconstrained endpoints or unclocked registers after placement"
}

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} \
  > $result/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result/electrical.rpt

# Worst endpoints by the units they start and end in
proc unit_of {name} {
  if {![regexp {^(.*)/[^/]+$} $name -> inst]} {
    regexp {^([a-z]+)_} $name -> name
    return "port $name"
  }
  foreach part [split $inst .] {
    if {[string match u_* $part]} {
      return $part
    }
  }
  return top
}

set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max 100] {
  set slack [get_property $path slack]
  set key "[unit_of [get_full_name [get_property $path startpoint]]] -> [unit_of [get_full_name [get_property $path endpoint]]]"
  if {![dict exists $units $key]} {
    dict set units $key [list $slack 0]
  }
  lassign [dict get $units $key] worst count
  dict set units $key [list [expr {min($worst, $slack)}] [incr count]]
}
set file [open $result/setup_units.rpt w]
puts $file [format "%-60s %10s %10s" "start unit -> end unit" "worst ps" "endpoints"]
foreach {key value} [lsort -stride 2 -index {1 0} -real $units] {
  puts $file [format "%-60s %10.1f %10d" $key {*}$value]
}
close $file

write_db  $result/cmt.odb
write_def $result/cmt.def
write_verilog $result/cmt.v
