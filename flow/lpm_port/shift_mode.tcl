# shift mode beside func, so that hold repair also pads the tester's pins and the resets' removal,
# which only shift mode times. The first mode named takes over the default one and drops its
# constraints, so func is read again under its own name; commands then go back to func.
uplevel #0 {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(LPM_SDC_FILE)
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  source $::env(LPM_SHIFT_SDC_FILE)
  set_mode func
}
