First full synthesis and the number of lanes
============================================

The first synthesis in which every unit was present ran on the RTL of commit dc3d275 with ``make synth``: slow corner
(SS, 0.63 V, 100 C), LVT and SLVT libraries, the ``func`` constraints at 741 ps, registers kept by name. The count by
module comes from the same build with every module kept (``make synth-modules``), which gave the flat build's totals.

=====================================  =========  ======  =========  ==========  =============
Module                                 Instances  Cells   Registers  Area (um2)  Planned cells
=====================================  =========  ======  =========  ==========  =============
``cde_cmul``                           8          24,380  2,048      3,110.2     20,000
``cde_phasor``                         1          11,043  1,372      1,443.2     18,000
``cde_butterfly``                      1          8,019   1,902      1,217.9     12,000
``cde_correlator``                     1          7,863   848        1,101.4     8,000
``cde_bank_ctrl``                      1          3,408   1,321      624.1       10,000
``cde_datapath``, own logic            1          1,960   10         188.1
``cde_search``                         1          1,070   290        166.9       3,000
``cde_apb`` and ``cde_apb_clk_side``   1 each     1,129   268        167.5       3,000
``cde_capture``                        1          219     179        55.6        2,000
``cde_through_bus``                    1          513     513        149.6       1,500
wrappers                               27         2,373   1,424      7,573.5     1,500
top-level buffers and inverters        1          1,004   0          57.4
total                                                     62,981     10,175      15,855.6    79,000
=====================================  =========  ======  =========  ==========  =============

Cells include the 13 macros and the 7 clock gates, and the area includes the macros' 7,109 um2 of Liberty area.
SLVT cells were 28.2% of all cells, just over the limit of 28%. Synthesis now prices SLVT higher, which gave 18 to 20%
on the same RTL with the clock still met by its estimate.

Decision
--------

Eight lanes give 63,000 cells, 79% of the planned 80,000. Four lanes would halve the lane logic (multipliers,
butterfly, phasor lanes, correlator pairs and bank crossbar, about 52,000 of the 63,000 cells) and land near 37,000, so
eight lanes are nearer the planned size and ``LANES`` stays 8. Four lanes were not built. The difference from the planned size lies
mostly in the phasor generator (11,000 against 18,000) and the bank control (3,400 against 10,000), whose reorder
buffers came out smaller than planned. The specification records the measured size.
