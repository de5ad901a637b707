lassign $argv out_dir source top
file mkdir $out_dir

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries, slow corner, LVT only
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

# spare kinds only
set spares {INVx1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 HB1xp67 DFFHQNx1 TIEHIx1 TIELOx1}
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $spares [string map {_ASAP7_75t_L ""} $name]] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# The cells hang on nets of the placed design, so none go at the ports.
set_port_buffer -none
set_thread_count 1

read_rtl -top $top $source
synthesize -goal area

report_cell_usage > $out_dir/cell_usage.txt
report_results > $out_dir/results.txt
write_netlist $out_dir/$top.v
