# gatesyn tools/synth.tcl: settings come from the environment that tools/synth.mk sets
set level $::env(SYNTH_LEVEL)
set out_dir $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(FLOW_THREADS)

set file [open $::env(FLOW_LISTS)/synth_dont_use.txt]
set dont_use [split [string trim [read $file]] "\n"]
close $file

# slow corner, every threshold voltage; the SRAM views come last because the first file sets the units
foreach vt {R L SL} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
        read_liberty -dont_use $dont_use [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release.lib*]
    }
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# registers stay as written, with the polarity of the RTL, so that sign-off's register checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the write-data buffer is built from flip-flops, up to 32 beats of 289 bits at the largest PMT_DEPTH
set_memory_limit 16384

set rtl_options [list -top $level]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)
link_design

# instantiated clock gates stay, also those that are always enabled
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/netlist.v
