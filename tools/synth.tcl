# =========================================================================
#  synth.tcl                         gatesyn script of trs_tracker
# =========================================================================

# Run from the repository root: gatesyn tools/synth.tcl PLATFORM OUT_DIR
lassign $argv platform out_dir

set_thread_count 4

# -------------------------------------------------------------------------
#  Libraries
# -------------------------------------------------------------------------

# Slow corner, three thresholds. The standard cells come first because
# the first library sets the time unit (ps), and the SRAMs are in ns.
set lib_dir $platform/lib/NLDM
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend liberty_files [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend liberty_files $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib
foreach file $liberty_files {
  read_liberty $file
}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram7_256x32.lef $platform/lef/fakeram_256x64.lef
foreach file $lef_files {
  read_lef $file
}

file mkdir $out_dir
set list [open $out_dir/libraries.txt w]
puts $list [join [concat $liberty_files $lef_files] \n]
close $list

flow_source $platform/setRC.tcl

# Flops are DFFHQN types only, because the layout flow swaps each for its
# SDFH twin, and DFFHQx4, the other edges and the set/reset flops have
# none. ICGx1_ASAP7_75t_R is the one clock gate, instantiated or inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# -------------------------------------------------------------------------
#  Design
# -------------------------------------------------------------------------

set sources [lsort [glob rtl/*.sv]]
set package rtl/trk_pkg.sv
read_rtl -top trs_tracker [linsert [lsearch -all -inline -not -exact $sources $package] 0 $package]

# Registers keep their names, values and polarity so that the checks
# against the RTL pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells ICGx1_ASAP7_75t_R
set_tie_cells -per_port

# -------------------------------------------------------------------------
#  Constraints
# -------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/func.sdc

# The wrappers' clock gates stay as instantiated, also where an enable
# turns out constant.
set wrapper_gates [get_cells -hierarchical *u_icg]
if {![llength $wrapper_gates]} {
  error "synth: no instantiated clock gate found"
}
puts "synth: [llength $wrapper_gates] instantiated clock gates"
set_dont_touch $wrapper_gates

# The revision bits stay one tie cell each, whose output net stays too, so
# that the read multiplexer takes the bit from the cell's net and a metal
# change can move that one connection.
set revision_ties [get_cells -hierarchical *u_revision_tie]
if {[llength $revision_ties] != 8} {
  error "synth: [llength $revision_ties] revision tie cells, not 8"
}
set_dont_touch $revision_ties
set_dont_touch [get_nets -hierarchical *g_revision*value]

# Each collar keeps its form, so that its multiplexer and its observe
# trees read one net for each functional input, the net that drives the
# macro in the functional mode
set collars [get_cells -hierarchical *u_collar]
if {[llength $collars] != 16} {
  error "synth: [llength $collars] collars, not 16"
}
set_dont_touch $collars

# -------------------------------------------------------------------------
#  Synthesis
# -------------------------------------------------------------------------

# Synthesis takes 10% more late derate than the constraints and longer,
# slower wires than its own estimate. With the default wires and 5% the
# placed design missed by 300 ps in adders that synthesis had built as
# ripple chains; with these figures the adders inside the units met at
# placement and only the paths between far units were left.
set_layout_estimate -figures {derate 0.10 wires 1.5 wire_lag 0.7}

file delete -force $out_dir/hints
synthesize -effort high -stages $out_dir/hints

# -------------------------------------------------------------------------
#  Results
# -------------------------------------------------------------------------

write_netlist $out_dir/trs_tracker.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_self_check > $out_dir/self_check.txt
