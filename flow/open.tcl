read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# the slow corner alone, unless the stage names its corners
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# behind the tree the constraints propagate the clock and count port budgets from its mean arrival
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Clock gates stay at x3 and below. Sized up to drive their registers directly, the gates made their
# branches so fast that the tree builder put chains of buffers ahead of them, behind the always
# enabled lane gates. A small gate's own delay does that padding, and it switches only while enabled.
set_dont_use $::env(CLOCK_GATE_DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
