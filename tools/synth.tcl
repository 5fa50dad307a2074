# Synthesis of sncp with gatesyn at the slow corner
# gatesyn tools/synth.tcl OUT_DIR SDC MACRO_LIB.. -- RTL..
set split [lsearch -exact $argv --]
set out [lindex $argv 0]
set sdc [lindex $argv 1]
set macro_libs [lrange $argv 2 [expr {$split - 1}]]
set rtl [lrange $argv [expr {$split + 1}] end]
file mkdir $out

set_thread_count $::env(NUM_CORES)

# Libraries
# RVT comes first, so it sets the units and is the default flavour. Macros come last,
# because their Liberty counts in ns.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
lappend libs {*}$macro_libs

# Cells kept out
# The fractional sizes crowd the routing. Scan flops and clock gates come later or by
# instance. DFFHQx4 and the falling-edge flops have no scan twin that the swap can use,
# and latches are barred so that an inferred one stops the run.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
read_liberty -dont_use $dont_use {*}$libs
set_tie_cells -per_port -z_outputs -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# sign-off check can pair every register of the netlist with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

read_rtl -top sncp -undefined fixed {*}$rtl
link_design sncp
read_sdc -read_dir constraints -read_dir /opt/signoff $sdc

# The words file is the RTL as read, with the netlist's flip-flops by name: the reference of the
# equivalence check, which then pairs registers one to one.
synthesize -stages $out/stages -removed $out/removed.tsv -words $out/words.v

write_netlist $out/sncp.v
write_register_record $out/registers.tsv
report_results
report_cell_usage
report_design_area
