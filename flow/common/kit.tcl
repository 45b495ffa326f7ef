set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $::env(KIT_LIB_DIR)

# flavours: lvt is the base, slvt for speed, rvt only for the clock gates that the rtl instantiates
set kit_flavours {LVT SLVT RVT}
set kit_suffix [dict create LVT L SLVT SL RVT R]

proc kit_liberty {corner {flavours {}}} {
  global kit_lib_dir kit_flavours
  if {$flavours eq {}} { set flavours $kit_flavours }
  set files {}
  foreach flavour $flavours {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SEQ_%_220123 SIMPLE_%_211120} {
      set name [string map [list % ${flavour}_${corner}_nldm] $group]
      lappend files $kit_lib_dir/asap7sc7p5t_${name}.lib
    }
  }
  return $files
}

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach flavour $kit_flavours {
  lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_[dict get $kit_suffix $flavour]_1x_220121a.lef
}
set kit_sram_lef $kit_dir/lef/fakeregfile_128x64.lef
set kit_sram_lib $kit_dir/lib/NLDM/fakeregfile_128x64.lib

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the fractional drive strengths crowd the pins
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* *_ASAP7_75t_R}
