source build/kit/kit.tcl

set top edec
# A trial of one stage can run in a scratch folder (BUILD_DIR).
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/edec"}]
file mkdir $build/logs $build/reports

# THREADS
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES
# A stage that starts from a database replaces these with its own on read_db.
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}

# CORNERS
# Setup is closed at SS and hold at FF. Cell libraries come first so that
# the session's units are ps and fF, as the SDC expects. The macros have one
# view, read again for the fast corner.
suppress_message STA 1212
define_corners slow fast
foreach lib $kit_slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $kit_fast_libs {
  read_liberty -corner fast $lib
}

# DESIGN LOADING
# Every stage loads through here, since wire RC needs the loaded layers and
# the cell choice needs a linked design.
proc load_design {source} {
  if {[file extension $source] eq ".odb"} {
    read_db $source
  } else {
    read_verilog $source
    link_design $::top
  }
  source $::kit_rc

  # Small cells stay barred as in the platform, except the HB delay cells
  # that hold repair needs beside the macros. Only rising-edge flops with a
  # scan twin may be resized, and clock gates come from the RTL or are copies
  # of its gates.
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4* */DFFL* */DFFASRHQN* */SDFL* */DHL* */DLL*}]
  unset_dont_use [get_lib_cells */HB*]
}

# CONSTRAINTS
set sdc_file constraints/edec_func.sdc

proc read_sdc_mode {mode} {
  read_sdc constraints/edec_$mode.sdc
}

# Placement stops on any endpoint that no constraint reaches, and the stage's
# log is searched for constraints that matched nothing (STA warnings).
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set found [string trim [sta::redirect_string_end]]
  if {$found ne ""} {
    puts $found
    utl::error FLW 50 "The constraints leave endpoints unconstrained or clocks unset."
  }
  utl::info FLW 51 "check_setup is clean."
}
