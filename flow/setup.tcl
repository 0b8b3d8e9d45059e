# Common setup of the OpenROAD stages

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set_thread_count 4

# Read the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Read Liberty for each corner that the stage asks for
# The SRAM views are typical-only, so every corner takes the same macro Liberty.
if {![info exists corners]} {
  set corners {slow}
}
# The typical corner serves only the hand-off's Liberty view.
set corner_tags {slow SS typ TT fast FF}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Cells that the resizer must leave alone, applied once the design is loaded
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Settings for the SDC
# Leave scan_en and test_mode free in the flow, whose repairs must serve the shift mode too.
set CORE_PERIOD_PS $::env(CORE_PERIOD_PS)
set flow_test_inputs_free 1
