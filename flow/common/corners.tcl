# slow and fast together, so that repair sees setup and hold at once
proc read_kit_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty $corner] { read_liberty -corner $corner $lib }
  }
}
