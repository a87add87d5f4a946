set_thread_count $::env(THREADS)

# libraries: standard cells of the slow corner, first flavour first, macros last
foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# sources from the file list
set list_dir [file dirname [file normalize $::env(RTL_LIST)]]
set sources {}
set includes {}
set stream [open $::env(RTL_LIST)]
foreach line [split [read $stream] "\n"] {
  set line [string trim [regsub {//.*$|#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^\+incdir\+(.*)$} $line -> folder] || [regexp {^-I\s*(.*)$} $line -> folder]} {
    foreach path [split [string trimright $folder +] +] {
      if {![file isdirectory $path]} {
        set path [file join $list_dir $path]
      }
      lappend includes $path
    }
    continue
  }
  if {![file exists $line]} {
    set line [file join $list_dir $line]
  }
  lappend sources $line
}
close $stream

set rtl_options [list -top $::env(TOP) -unit_per_file]
foreach folder $includes {
  lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$sources

# registers as written, each holding the value of its source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SDC_DIR) $::env(SYNTH_SDC)

# instantiated clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

set synthesize_options [list -effort $::env(SYNTH_EFFORT)]
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  lappend synthesize_options -stages $::env(SYNTH_STAGES)
}
synthesize {*}$synthesize_options

report_results
report_cell_usage > $::env(SYNTH_STAT)
report_estimate > $::env(SYNTH_ESTIMATE)
report_checks -path_count 20 > $::env(SYNTH_PATHS)
write_register_record $::env(SYNTH_REGISTERS)
write_netlist $::env(SYNTH_NETLIST)
