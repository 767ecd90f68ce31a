# ASAP7 views, read in place from the installed platform

set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# threshold flavours: the first gives flops, taps and clock buffers
set flavours {L R SL}
set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Liberty by corner; SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 25 C
proc cell_libs {corner} {
    global platform_dir flavours
    set files {}
    foreach flavour $flavours {
        set vt [string map {R RVT L LVT SL SLVT} $flavour]
        foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin; SDF* come in only by the scan swap; the *xp* and *x1p* sizes are hard to reach on M1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
