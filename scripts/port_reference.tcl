# OpenSTA: fast-corner hold of the tower data inputs on the ECO layout, with the slow and fast
# corners in one session as the flow times them, to split the flow's port-budget reference from
# sign-off's.
#   SPEF  = flow     the ECO stage's own scaled SPEFs (build/eco)
#           signoff  sign-off's extracted SPEFs (build/signoff/parasitics)
#   ORDER = spef     parasitics read before the constraints, as sign-off reads them
#           sdc      constraints read before the parasitics, as the flow's load_timed does
# Usage: SPEF=flow ORDER=sdc BUILD=build sta -no_init -exit scripts/port_reference.tcl
# It prints the reference pin that the port budgets count from, its early arrival, and the
# worst hold path from twr_data[30].

foreach name {SPEF ORDER BUILD FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} { error "port_reference: $name is not set" }
}
set spef $::env(SPEF)
set order $::env(ORDER)
set build $::env(BUILD)
if {$spef ni {flow signoff}} { error "port_reference: SPEF is $spef, not flow or signoff" }
if {$order ni {spef sdc}} { error "port_reference: ORDER is $order, not spef or sdc" }
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

define_corners slow fast
foreach {corner cells memory_condition} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach memory $memories {
    set path $platform/lib/${memory}_$memory_condition.lib
    if {![file exists $path]} { set path $kit/sg13g2_sram/lib/${memory}_$memory_condition.lib }
    read_liberty -corner $corner $path
  }
}
read_verilog $build/eco/nidd_topo.v
link_design nidd_topo

proc read_parasitics {} {
  set files [expr {$::spef eq "flow"
    ? [list slow $::build/eco/nidd_topo.slow.spef fast $::build/eco/nidd_topo.fast.spef]
    : [list slow $::build/signoff/parasitics/slow_1p08V_125C.spef fast $::build/signoff/parasitics/fast_1p32V_m40C.spef]}]
  foreach {corner path} $files {
    if {![file exists $path]} { error "port_reference: no $path" }
    read_spef -corner $corner $path
  }
}
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::root/constraints/func.sdc
  set_propagated_clock [all_clocks]
}
if {$order eq "spef"} {
  read_parasitics
  read_constraints
} else {
  read_constraints
  read_parasitics
}

set path_end [lindex [find_timing_paths -path_delay min -corner fast -from [get_ports {twr_data[30]}]] 0]
if {$path_end eq ""} { error "port_reference: no hold path from twr_data\[30\]" }
puts [format "port_reference: SPEF=%s ORDER=%s slack %.3f ns" $spef $order [sta::time_sta_ui [$path_end slack]]]
report_checks -path_delay min -corner fast -from [get_ports {twr_data[30]}] -digits 3 -format full_clock_expanded
