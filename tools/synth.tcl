# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT THREADS
lassign $argv level out threads

source flow/common/platform.tcl
source flow/$level/setup.tcl
set_thread_count $threads

# libraries, the slow corner; SRAMs last since the first file sets the units
foreach file [kit_libs SS $cell_flavours] { read_liberty $file }
foreach file $sram_libs { read_liberty $file }
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# Every register keeps its name and polarity, so that the sign-off register
# check and eqcheck pair them with the RTL, and scan can swap each flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design, packages first
set packages [concat rtl/mfm_pkg.sv [lsearch -all -inline -not -exact [lsort [glob rtl/*_pkg.sv]] rtl/mfm_pkg.sv]]
set modules [lsort [glob rtl/*.sv]]
set rtl_files [concat $packages [lmap file $modules { expr {$file in $packages ? [continue] : $file} }]]
set box_options {}
foreach box $black_boxes { lappend box_options -blackbox $box }
read_rtl -top $level {*}$box_options {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize -stages $out/stages

# reports
report_results
report_checks -path_count 5
report_cell_usage
write_register_record $out/registers.tsv
write_netlist $out/synth.v
