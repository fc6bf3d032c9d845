# Flat design across both levels

# Stop the session on any fault, with a non-zero exit
proc fail {text} {
  puts "$::check_name: FAIL, $text"
  exit 1
}

# Read a setting from the environment, which checks.mk fills in
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Run a reading step and stop on any warning or error it gives, but those allowed
proc read_step {command {allowed {}}} {
  with_output_to_variable text {uplevel 1 $command}
  foreach line [split [string trimright $text "\n"] "\n"] {
    puts $line
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      set known 0
      foreach pattern $allowed {
        if {[regexp $pattern $line]} {
          set known 1
        }
      }
      if {!$known} {
        fail "[lindex $command 0] gave: $line"
      }
    }
  }
}

# Check that an input file exists before any tool reads it
proc input_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set platform_dir [setting FLAT_PLATFORM]
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set top_netlist [input_file [setting FLAT_TOP_NETLIST]]
set slice_netlist [input_file [setting FLAT_SLICE_NETLIST]]
set top_spef [input_file [setting FLAT_TOP_SPEF]]
set slice_spef [input_file [setting FLAT_SLICE_SPEF]]
set sdc [input_file [setting FLAT_SDC]]
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
puts "$check_name: $mode mode at the $corner corner"

# Read the kit's Liberty files of this corner, one corner a session
# The SRAMs have one typical view, which serves every corner.
if {![dict exists {slow SS fast FF} $corner]} {
  fail "unknown corner $corner"
}
set process [dict get {slow SS fast FF} $corner]
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
lappend liberty_files $platform_dir/lib/NLDM/fakeram_256x128.lib
lappend liberty_files $platform_dir/lib/NLDM/fakeram_32x46.lib
foreach file $liberty_files {
  read_step [list read_liberty [input_file $file]]
}

# Link the top over the slice's own netlist, with no LEF, for timing only
puts "$check_name: linking $top_netlist over $slice_netlist"
# Taps have no Liberty view and become empty boxes, which is right for timing.
read_step [list read_verilog $top_netlist]
read_step [list read_verilog $slice_netlist]
read_step {link_design omu_top} {{^\[WARNING LPN-0068\]} {^\[WARNING STA-0198\] .* TAPCELL_ASAP7_75t_R is neither}}

# Check that each slice is its netlist, not an empty box
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {[llength $cell] != 1} {
    fail "no instance $slice in the top"
  }
  if {[get_property $cell ref_name] ne "omu_slice" || ![get_property $cell is_hierarchical] ||
      [llength [get_cells -quiet $slice/*]] == 0} {
    fail "$slice is not linked to the slice's netlist"
  }
}

# Find the SRAMs, five in each slice, which take their own derate below
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
set sram_count [expr {5 * [llength $slices]}]
if {[llength $sram_cells] != $sram_count} {
  fail "found [llength $sram_cells] SRAM instances to derate, expected $sram_count"
}

# Allow empty boxes only for cells without logic, which have no Liberty view
set references {}
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    dict set references [get_property $cell ref_name] 1
    incr leaf_count
  }
}
set empty {}
foreach reference [dict keys $references] {
  if {[llength [get_lib_cells -quiet */$reference]] == 0 && $reference ne "omu_slice"} {
    lappend empty $reference
  }
}
foreach reference $empty {
  if {![string match TAPCELL_* $reference]} {
    fail "cell $reference has no Liberty view"
  }
}
puts "$check_name: $leaf_count leaf instances, without Liberty views only: [expr {[llength $empty] ? $empty : {none}}]"

# Read each slice's parasitics under its instance, then the top's
foreach slice $slices {
  read_step [list read_spef -path $slice $slice_spef]
}
read_step [list read_spef $top_spef]

# Time the ports against the built tree, as sign-off does, with scan_en held
# by the mode's constraints and the port drivers that the SDC gives
set ::clock_tree_built 1
unset -nocomplain ::env(SDC_SCAN_ENABLE_FREE)
unset -nocomplain ::env(SDC_NO_PORT_DRIVERS)
read_step [list read_sdc $sdc]
set_propagated_clock [all_clocks]

# Derate the SRAMs by 10%, as each slice's SDC does, because their only timing view is typical
# The top's SDC holds no such line, since the top alone reads the slices as timing views.
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
puts "$check_name: SRAM derate of 10% on [llength $sram_cells] instances"

# Read the top's parasitics again, because loads set by the SDC after a SPEF
# are timed wrongly until it is read again
read_step [list read_spef $top_spef]

# Check that every driver with a load has parasitics, over both levels
# A driver whose net has no load (a spare output) needs none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set missing {}
set spare 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> driver_count partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  if {$line eq ""} {
    continue
  }
  if {$section eq ""} {
    fail "unexpected line in the parasitic annotation report: $line"
  }
  set pin [get_pins -quiet $line]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $line]
  }
  if {[llength $pin] != 1} {
    fail "cannot find the unannotated driver $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {[llength $net]} {
    foreach other [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      if {[get_full_name $other] ne $line} {
        lappend loads $other
      }
    }
  }
  if {$section eq "partial" || [llength $loads] > 0} {
    lappend missing "$line ($section)"
  } else {
    incr spare
  }
}
if {$section eq ""} {
  fail "the parasitic annotation report has no count"
}
puts "$check_name: parasitics on every loaded driver, $spare spare drivers without load"
if {[llength $missing] > 0} {
  fail "[llength $missing] loaded drivers lack parasitics, for example [lrange $missing 0 4]"
}
