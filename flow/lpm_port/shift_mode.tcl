# shift mode beside func, so that hold repair also pads the tester's pins and the resets' removal,
# which only shift mode times. The first mode named takes over the default one and drops its
# constraints, so func is read again under its own name; commands then go back to func.
# each budget counts from the register nearest the mean clock arrival, chosen as the constraints are
# read, so wires are estimated first, for the new shift scenes too. Chosen on bare pins, the tester's
# reference was a register 10 to 19 ps later than the early gated core_clk registers that sign-off
# takes, and the layout read the resets' removal and host inputs' shift hold too long.
uplevel #0 {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  read_sdc -mode func $::env(LPM_SDC_FILE)
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  estimate_parasitics -placement
  source $::env(LPM_SHIFT_SDC_FILE)
  set_mode func
}
