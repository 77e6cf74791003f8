set libs $env(LIB_DIR)

# slow corner, every flavour, so that each spare's own cell is there
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $libs/asap7sc7p5t_[format $group $vt]
    }
}

# only the cells that the spares offer
set_dont_use *
unset_dont_use $env(PATCH_CELLS)
set_thread_count $env(THREADS)

read_rtl -top eco_patch $env(PATCH_RTL)
read_sdc $env(PATCH_SDC)
# The patch has no clock of its own, so a period in ps bounds its depth from input to output.
synthesize -effort high -period $env(PATCH_PERIOD)
write_netlist $env(PATCH_NETLIST)
report_cell_usage
