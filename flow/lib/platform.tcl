# ==========================================================================
# platform.tcl  ASAP7 libraries, views and cell choices
# ==========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# --------------------------------------------------------------------------
# Threshold flavours
# --------------------------------------------------------------------------

# SLVT is left out of synthesis and enters only through repair, which used
# it for under 5% of the placed cells against the cap of 32%.
set synth_flavours {R L}
set place_flavours {R L SL}

proc liberty_files {corner flavours} {
    global lib_dir
    set files {}
    foreach flavour $flavours {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set matches [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*]
            # The older release is taken where a library has two (FF RVT SIMPLE)
            lappend files [lindex [lsort $matches] 0]
        }
    }
    return $files
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set macro_masters {fakeregfile_64x64 fakeram_256x64}

proc macro_liberty_files {} {
    global lib_dir macro_masters
    lmap master $macro_masters { file join $lib_dir $master.lib }
}

proc lef_files {flavours} {
    global lef_dir macro_masters
    set files [list $lef_dir/asap7_tech_1x_201209.lef]
    foreach flavour $flavours {
        lappend files $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        lappend files $lef_dir/$master.lef
    }
    return $files
}

# --------------------------------------------------------------------------
# Cell choices
# --------------------------------------------------------------------------

# Every register must have a scan twin (SDFH), so DFFHQx4, the falling-edge
# Q flops, the set/reset flop and latches are barred. The xp cells are
# barred as in the stock platform to ease pin access.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*
}

# Scan flops enter only by the swap after the floorplan, and may be resized
# from then on.
set synth_dont_use_cells [concat $dont_use_cells {SDF*_ASAP7*}]

# Partitions route on M2 to M6 and carry their supply pins on M6.
set routing_layers  M2-M6
set top_layer       M6

set tap_master      TAPCELL_ASAP7_75t_R
set tie_high        {TIEHIx1_ASAP7_75t_R H}
set tie_low         {TIELOx1_ASAP7_75t_R L}
set hold_buffer     BUFx2_ASAP7_75t_R
set scan_flop_map   {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
