set platform $::env(FLOW_HOME)/platforms/asap7

# Standard cells at one corner (SS, TT or FF) in the flavours of vt_list.
proc cell_libs {corner} {
    global platform vt_list
    set files {}
    foreach vt $vt_list {
        set dir $platform/lib/NLDM
        lappend files $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        lappend files $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

proc flop_lib {corner} {
    global platform vt_list
    return $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vt_list 0]VT_${corner}_nldm_220123.lib
}

# Platform macros have one typical view, which serves every corner.
proc macro_libs {} {
    global platform macros extra_libs
    set files $extra_libs
    foreach name $macros { lappend files $platform/lib/NLDM/$name.lib }
    return $files
}

proc cell_lefs {} {
    global platform vt_list
    set files [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt $vt_list { lappend files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    return $files
}

proc macro_lefs {} {
    global platform macros extra_lefs
    set files $extra_lefs
    foreach name $macros { lappend files $platform/lef/$name.lef }
    return $files
}
