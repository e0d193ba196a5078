# SPARE CELLS
# One cluster: two inverters, two NAND2, two NOR2, AOI21, AOI22, OAI21, OAI22, AO22 (with one of the
# inverters, the multiplexer, since the kit has no mux cell), XOR2 and two flip-flops, with one tie
# cell for every input.
set spare_cells {
    inv INVx2_ASAP7_75t_R 2
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    aoi21 AOI21x1_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    mux AO22x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    flop DFFHQNx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clusters 43                      ;# 645 cells, 1% of the release's 64,393
set spare_bin 20.0                         ;# square bins over the core, in microns
set spare_spread 6.0                       ;# between clusters that share a bin
set spare_control_weight 3                 ;# cells of the control units count this many times
set spare_control_units {u_sweep.* u_config.* u_regs.* u_hazard.*}

# PLACEMENT
set eco_displacement {2 1}                 ;# the legalizer only confirms the chosen sites
set eco_wire_clearance 0.06                ;# microns between a new cell and release wiring on M1 and M2
set eco_search_rows 80                     ;# rows searched on each side for free sites

# REPAIR
set eco1_hold_margin 5.0                    ;# ps, as the release's tree stage kept
