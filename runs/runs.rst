.. ---------------------------------------------------------------------------
.. runs.rst  Table of layout and sign-off runs
.. ---------------------------------------------------------------------------

==============
AWASH-SWD runs
==============

1 Runs
======

Each row is one run of the flow or of the sign-off command. Setup is at
SS, hold at FF, both in ps from the flow's own report unless the row is a
sign-off run. Overflow is global-route tiles over capacity, DRC the
router's violations. The size of a run is given as its placed cells,
which the size check judges, because each level's area is fixed by its
outline: since the rows of the 1.2 : 1 outline, 32,567 um2 for the
partition and 175,733 um2 for the block (datasheet, section 9).

==========================  ============  =======  =====  =====  ========  ===  ==========  ========================
Run                         Stage         WNS      TNS    Hold   Overflow  DRC  Cells       Record
==========================  ============  =======  =====  =====  ========  ===  ==========  ========================
swd_part first real RTL     6_final       +0.2     0      +6.7   365       0    94,002      part_flow_1.rst
swd_part committed RTL      3_place       -118     -6542  -6.2   --        --   87,995      part_flow_1.rst
swd_part committed RTL      6_final       +61.9    0      +10.8  61        0    94,260      part_flow_1.rst
swd_part sign-off           whole run     +78      0      +6     --        0    94,260      part_signoff_1.rst
swd_top real partition      6_final       +134.1   0      +3.0   6         0    15,310      top_flow_1.rst
swd_top sign-off            lock, bench   --       --     --     --        --   --          top_flow_1.rst
swd_top round numbering     7_eco         +100.2   0      +11.6  --        0    16,472      top_flow_2.rst
both levels, flat           own checks    +61.9    0      +10.8  --        --   393,512     checks_1.rst
swd_part sign-off 2         whole run     +78.4    0      +6.3   --        0    94,260      part_signoff_2.rst
swd_top sign-off 1          whole run     +147.9   0      +11.1  --        0    16,472      top_signoff_1.rst
swd_top sign-off            mutants       --       --     --     --        --   --          top_mutants_1.rst
swd_part sign-off           mutants       --       --     --     --        --   --          part_mutants_1.rst
swd_part place repair       3_place       +7.2     0      -6.3   --        --   89,846      place_repair_1.rst
swd_part place repair       6_final       +59.3    0      +10.3  56        0    96,345      place_repair_1.rst
swd_top place repair        3_place       -12.6    -17    +20.4  --        --   14,088      place_repair_1.rst
swd_top place repair        7_eco         +53.2    0      +11.3  --        0    15,611      place_repair_1.rst
swd_part sign-off 4 (FAIL)  whole run     +77.5    0      +9.9   --        0    96,345      part_signoff_3.rst
swd_part sign-off 5 (PASS)  whole run     +77.5    0      +9.9   --        0    96,345      part_signoff_3.rst
swd_top sign-off subsets    7_eco         +97.0    0      +10.8  --        --   15,611      top_signoff_2.rst
both levels, flat           own checks    +39.1    0      +10.3  --        --   400,991     checks_2.rst
swd_part 1.2 : 1 outline    6_final       +39.6    0      +9.9   105       0    94,418      outline_1.rst
swd_top 1.2 : 1 outline     7_eco         +103.8   0      +11.0  --        0    16,915      outline_1.rst
both levels, bench          latency       --       --     --     --        --   --          latency_checks_1.rst
PHY interface, flat         own checks    +333.8   0      +43.9  --        --   --          phy_interface_1.rst
partition boundary, flat    hand-off      +92.2    0      +30.7  --        --   394,587     handoff_1.rst
swd_part clean (PASS)       whole run     +56.4    0      +9.2   --        0    94,418      clean_signoff_1.rst
swd_top clean (PASS)        whole run     +143.7   0      +9.9   --        0    16,915      clean_signoff_1.rst
both levels, flat, clean    own checks    +39.6    0      +7.8   --        --   394,587     clean_signoff_1.rst
release 1.0                 own checks    +39.6    0      +7.8   --        --   394,587     release_1.rst
swd_top port buffers 1      7_eco         +109.8   0      +11.3  --        --   --          port_buffers_1.rst
swd_top port buffers 2      7_eco         +88.7    0      +11.4  --        --   --          port_buffers_1.rst
swd_top port buffers 3      7_eco         +95.9    0      +11.0  --        0    16,809      port_buffers_1.rst
swd_part clean 2 (PASS)     whole run     +56.4    0      +9.2   --        0    94,418      clean_signoff_2.rst
swd_top clean 2 (PASS)      whole run     +141.6   0      +10.3  --        0    16,809      clean_signoff_2.rst
both levels, flat, clean 2  own checks    +39.6    0      +9.9   --        --   394,481     clean_signoff_2.rst
release 1.0.1               own checks    +39.6    0      +9.9   --        --   394,481     release_2.rst
swd_part clean 3 (PASS)     whole run     +56.4    0      +9.2   --        0    94,418      clean_signoff_3.rst
swd_top clean 3 (PASS)      whole run     +141.6   0      +10.3  --        0    16,809      clean_signoff_3.rst
both levels, flat, clean 3  own checks    +39.6    0      +9.9   --        --   394,481     clean_signoff_3.rst
both levels, bench          latency       --       --     --     --        --   --          latency_checks_2.rst
both levels, size split     own checks    --       --     --     --        --   394,481     size_split_1.rst
swd_part clean 4 (PASS)     whole run     +56.4    0      +9.2   --        0    94,418      clean_signoff_4.rst
swd_top clean 4 (PASS)      whole run     +141.6   0      +10.3  --        0    16,809      clean_signoff_4.rst
both levels, flat, clean 4  own checks    +39.6    0      +9.9   --        --   394,481     clean_signoff_4.rst
swd_window, unit bench      own checks    --       --     --     --        --   --          window_gap_1.rst
swd_part clean 5 (PASS)     whole run     +56.4    0      +9.2   --        0    94,418      clean_signoff_5.rst
swd_top clean 5 (PASS)      whole run     +141.6   0      +10.3  --        0    16,809      clean_signoff_5.rst
both levels, flat, clean 5  own checks    +39.6    0      +9.9   --        --   394,481     clean_signoff_5.rst
CI in three groups          ci            --       --     --     --        --   --          ci_groups_1.rst
swd_part DRC, 4 draws       drc           --       --     --     --        0    94,418      drc_seeds_1.rst
swd_top DRC, 3 draws        drc           --       --     --     --        0    16,809      drc_seeds_1.rst
swd_part release 1.0.2      whole run     +56.4    0      +9.2   --        0    94,418      release_3.rst
swd_top release 1.0.2       whole run     +141.6   0      +10.3  --        0    16,809      release_3.rst
both levels, flat, 1.0.2    own checks    +39.6    0      +9.9   --        --   394,481     release_3.rst
swd_part final netlist      equivalence   --       --     --     --        --   94,418      equiv_final_1.rst
both levels, final netlist  latency       --       --     --     --        --   394,481     latency_checks_3.rst
swd_part release 1.0.3      whole run     +56.4    0      +9.2   --        0    94,418      release_4.rst
swd_top release 1.0.3       whole run     +141.6   0      +10.3  --        0    16,809      release_4.rst
both levels, flat, 1.0.3    own checks    +39.6    0      +9.9   --        --   394,481     release_4.rst
swd_part DRC, 8 draws       drc           --       --     --     --        0    94,418      drc_seeds_2.rst
swd_top DRC, 2 draws        drc           --       --     --     --        0    16,809      drc_seeds_2.rst
swd_part release 1.0.4      whole run     +56.4    0      +9.2   --        0    94,418      release_5.rst
swd_top release 1.0.4       whole run     +141.6   0      +10.3  --        0    16,809      release_5.rst
both levels, flat, 1.0.4    own checks    +39.6    0      +9.9   --        --   394,481     release_5.rst
==========================  ============  =======  =====  =====  ========  ===  ==========  ========================
