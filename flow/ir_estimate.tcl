# Static drop estimate of both rails on a saved stage, for judging grid designs before routing.
# Instance powers come from a power table of the virus workload (instance and total_w columns),
# and each rail is fed only at its five feed points, each a square of its strap's width.

set layout_views_only 1
source [file join [file dirname [info script]] setup.tcl]

set stage [setting IR_STAGE place]
set power_table [setting IR_POWER $build_dir/signoff/power/instances.tsv]
set out_dir [setting IR_OUT $build_dir/ir_estimate/$stage]
set supply_volts 1.2

proc read_power_table {file_name} {
  set powers [dict create]
  set table [open $file_name]
  set header [split [gets $table] \t]
  set name_column [lsearch -exact $header instance]
  set power_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $power_column < 0} { error "ir_estimate: $file_name has no instance and total_w columns" }
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set powers [lindex $fields $name_column] [lindex $fields $power_column]
  }
  close $table
  return $powers
}

# Instance powers
# Cells that the power table does not know (new buffers of a later stage, or all of them on an
# earlier one) are counted, so the estimate says how much power it placed.
proc apply_powers {powers} {
  set placed 0.0
  set missing 0
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $name]} {
      set watts [dict get $powers $name]
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      set placed [expr {$placed + $watts}]
    } elseif {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
      incr missing
    }
  }
  set total 0.0
  dict for {name watts} $powers { set total [expr {$total + $watts}] }
  puts [format "ir_estimate: %.2f of %.2f mW placed, %d instances without a power" \
    [expr {$placed * 1e3}] [expr {$total * 1e3}] $missing]
  return [list $placed $total $missing]
}

# Feed points of one net, from the floorplan stage's table: x, y, size and volts a line
proc write_sources {sources_file net_name volts file_name} {
  set table [open $sources_file]
  gets $table
  set out [open $file_name w]
  set count 0
  while {[gets $table line] >= 0} {
    lassign [split $line \t] net place layer x y size
    if {$net ne $net_name} continue
    if {$size eq ""} { set size 12.0 }
    puts $out "$x, $y, $size, $volts"
    incr count
  }
  close $out
  close $table
  if {$count == 0} { error "ir_estimate: no feed points of $net_name in $sources_file" }
}

proc estimate_drop {sources_file out_dir} {
  file mkdir $out_dir
  set summary [open $out_dir/summary.tsv w]
  puts $summary "net\tworst_mv\tworst_pct\tworst_x_um\tworst_y_um"
  set_pdnsim_net_voltage -net VDD -voltage $::supply_volts
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach {net_name volts} [list VDD $::supply_volts VSS 0.0] {
    if {[lsearch -exact [setting IR_NETS {VDD VSS}] $net_name] < 0} continue
    write_sources $sources_file $net_name $volts $out_dir/$net_name.vsrc
    analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc \
      -voltage_file $out_dir/$net_name.voltage.csv -enable_em -em_outfile $out_dir/$net_name.current.csv

    # Worst pin of the net, from the voltage table
    set table [open $out_dir/$net_name.voltage.csv]
    gets $table
    set worst 0.0
    set place {0 0}
    while {[gets $table line] >= 0} {
      lassign [split $line ,] inst terminal layer x y voltage
      set drop [expr {abs($volts - $voltage)}]
      if {$drop > $worst} {
        set worst $drop
        set place [list $x $y]
      }
    }
    close $table
    puts $summary [format "%s\t%.2f\t%.3f\t%.1f\t%.1f" $net_name [expr {$worst * 1e3}] \
      [expr {100.0 * $worst / $::supply_volts}] {*}$place]
  }
  close $summary
  puts [exec cat $out_dir/summary.tsv]
}

if {[info exists ::ir_estimate_library]} return

read_def [setting IR_DEF $build_dir/$stage/$design.def]
set block [ord::get_db_block]

# For a breakdown of the drop, layers named in IR_IDEAL_LAYERS are given almost no resistance
foreach layer_name [setting IR_IDEAL_LAYERS {}] {
  [[ord::get_db_tech] findLayer $layer_name] setResistance 1e-6
}
apply_powers [read_power_table $power_table]
estimate_drop [setting IR_SOURCES $build_dir/floorplan/power_sources.tsv] $out_dir
