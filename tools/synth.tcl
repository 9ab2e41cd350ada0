# Synthesis of nidd_topo with gatesyn
# Words: output folder, func-mode SDC, then the RTL files in order. Without RTL files the list
# is taken from the "files" key of design.json.

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set include_dirs {}
if {![llength $rtl_files]} {
    set handle [open design.json]
    set text [read $handle]
    close $handle
    # Nested objects (the bench's own files among them) go first, so only top-level keys are left.
    regsub -all {"\w+"\s*:\s*\{[^{}]*\}} $text {} text
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list_text]} {
        error "design.json has no \"files\" list"
    }
    foreach {-> name} [regexp -all -inline {"([^"]+)"} $list_text] { lappend rtl_files $name }
    if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $text -> list_text]} {
        foreach {-> name} [regexp -all -inline {"([^"]+)"} $list_text] { lappend include_dirs $name }
    }
}
file mkdir $out_dir

# libraries, slow corner, macros last
set pdk $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }

# The technology LEF gives the wire estimate. Without it the library's wire load model counts,
# which more than doubles a large IHP block.
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $pdk/sg13g2_sram/lef/$macro.lef }

# cells
# Enable latches other than the scan-aware gate, the signal holder and the double-strength reset
# flop are kept out, as in the kit's own flow. sg13g2_slgcp_1 is barred by its library and is
# freed here for the clock gate wrappers and for the gates inferred below.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers
# Every register of the RTL stays under its own name, in its own polarity, so that sign-off's
# register-by-register comparison with the RTL can follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n hresetn trst_n}
set_thread_count 8

# design and constraints
set include_options {}
foreach dir $include_dirs { lappend include_options -include $dir }
read_rtl -top nidd_topo {*}$include_options $rtl_files
link_design nidd_topo
read_sdc -read_dir /opt/signoff $sdc_file

# clock gating
# Register enables become sg13g2_slgcp_1 gates in place of hold multiplexers. An inferred gate
# comes with its SCE pin tied low, and the scan step moves every such pin onto scan_en, so the
# registers behind it still shift.
set_clock_gating -cells sg13g2_slgcp_1

synthesize -stages $out_dir/stages

# results
# The equivalence proof needs the hints on gated registers, which include the stages.
write_netlist $out_dir/nidd_topo.v
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
