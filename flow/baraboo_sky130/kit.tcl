# sky130 kit files

set kit_root $::env(PDK_ROOT)/sky130A/libs.ref
set kit_cells $kit_root/sky130_fd_sc_hd
set kit_srams $kit_root/sky130_sram_macros

set kit_tech_lef $kit_cells/techlef/sky130_fd_sc_hd__nom.tlef
set kit_cell_lef $kit_cells/lef/sky130_fd_sc_hd.lef
set kit_site unithd

# Memories used by the design
set kit_memories {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}

# Corners, cells first, since the first Liberty sets the units
# The memories come with typical Liberty alone, so every corner takes it and their timing is an estimate.
dict set kit_corner slow cells sky130_fd_sc_hd__ss_100C_1v60
dict set kit_corner slow memories TT_1p8V_25C
dict set kit_corner typ cells sky130_fd_sc_hd__tt_025C_1v80
dict set kit_corner typ memories TT_1p8V_25C
dict set kit_corner fast cells sky130_fd_sc_hd__ff_n40C_1v95
dict set kit_corner fast memories TT_1p8V_25C

proc kit_liberty {corner} {
    global kit_cells kit_srams kit_memories kit_corner
    set files [list $kit_cells/lib/[dict get $kit_corner $corner cells].lib]
    foreach memory $kit_memories {
        lappend files $kit_srams/lib/${memory}_[dict get $kit_corner $corner memories].lib
    }
    return $files
}

proc kit_lef {} {
    global kit_tech_lef kit_cell_lef kit_srams kit_memories
    set files [list $kit_tech_lef $kit_cell_lef]
    foreach memory $kit_memories {
        lappend files $kit_srams/lef/$memory.lef
    }
    return $files
}

# Cells kept out of synthesis
# The reference has no scan, clock gates come only through the wrapper, and the probe, power-domain,
# tristate, latch, delay, decap and spare cells serve no logic here.
set kit_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_2
    sky130_fd_sc_hd__macro_sparecell
}

set kit_tie_high {sky130_fd_sc_hd__conb_1 HI}
set kit_tie_low {sky130_fd_sc_hd__conb_1 LO}
set kit_fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
