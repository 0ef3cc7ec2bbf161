Read-port and clock reports of sram_branches
============================================

Both reports were made on the extracted final layout of the run
sram_branches, the read-port report by ``make read-port-report`` and the
clock report by ``make clock-report``, and are copied here as they were
written. Setup and hold are timed with the functional constraints and their
derates, each corner in a session of its own. The clock figures are late
rising arrivals without the derates. Arrivals at the SRAMs rest on
typical-only macro views and are estimates.

Read ports
----------

::

    read ports of the tap file, setup at SS and hold at FF
    setup: mode func, propagated clocks, layout 14_final.def, parasitics from 14_final.spef
    hold: mode func, propagated clocks, layout 14_final.def, parasitics from 14_final.spef
    depth: cells on the data path between the two registers
    
    port           setup SS  depth  start point                                                    end point                            hold FF  hold end point
    lane 0 row 0   +74.5 ps     19  u_tapfile.odd$_DFF_P_                                          u_lane0.tap_sample[9]$_DFF_P_/D     +32.4 ps  u_lane0.tap_sample[17]$_DFF_P_/D
    lane 0 row 1  +155.5 ps     18  u_tapfile.g_lane[0].g_row[1].selected_direction[0]$_DFF_P_     u_lane0.tap_sample[31]$_DFF_P_/D    +32.6 ps  u_lane0.tap_sample[51]$_DFF_P_/D
    lane 0 row 2   +90.5 ps     19  u_tapfile.odd$_DFF_P_                                          u_lane0.tap_sample[70]$_DFF_P_/D    +30.8 ps  u_lane0.tap_sample[83]$_DFF_P_/D
    lane 0 row 3  +109.1 ps     19  u_tapfile.odd$_DFF_P_                                          u_lane0.tap_sample[97]$_DFF_P_/D    +33.4 ps  u_lane0.tap_sample[110]$_DFF_P_/D
    lane 1 row 0  +155.2 ps     19  u_tapfile.g_lane[1].g_row[0].selected_direction[3]$_DFF_P_     u_lane1.tap_sample[2]$_DFF_P_/D     +33.1 ps  u_lane1.tap_sample[18]$_DFF_P_/D
    lane 1 row 1  +103.8 ps     18  u_tapfile.odd$_DFF_P_                                          u_lane1.tap_sample[30]$_DFF_P_/D    +32.6 ps  u_lane1.tap_sample[53]$_DFF_P_/D
    lane 1 row 2   +95.1 ps     19  u_tapfile.odd$_DFF_P_                                          u_lane1.tap_sample[66]$_DFF_P_/D    +30.7 ps  u_lane1.tap_sample[85]$_DFF_P_/D
    lane 1 row 3   +94.0 ps     20  u_tapfile.g_lane[1].g_row[3].selected_direction[1]$_DFF_P_     u_lane1.tap_sample[98]$_DFF_P_/D    +31.0 ps  u_lane1.tap_sample[107]$_DFF_P_/D
    
    PASS 8 of 8 read ports timed, worst setup +74.5 ps (lane 0 row 0), worst hold +30.7 ps (lane 1 row 2)

Clocks
------

::

    clock report, late rising arrivals without the SDC's derates
    SS: mode func, propagated clocks, layout 14_final.def, parasitics from 14_final.spef
    FF: mode func, propagated clocks, layout 14_final.def, parasitics from 14_final.spef
    
    insertion delay from clk (ps)               sinks   SS min   SS max   FF min   FF max
    registers u_input                             236    253.9    268.1    159.4    173.2
    registers u_linebuf                           263    253.5    272.1    160.1    175.2
    registers u_linebuf.u_bank[0]                 654    257.1    274.2    160.2    178.1
    registers u_linebuf.u_bank[1]                 654    254.6    274.1    160.1    177.6
    registers u_linebuf.u_bank[2]                 654    253.6    268.8    158.8    173.2
    registers u_linebuf.u_bank[3]                 654    252.9    267.9    158.4    173.8
    registers u_window                            707    250.7    273.0    157.9    176.7
    registers u_tensor                            432    257.1    273.1    161.2    176.2
    registers u_classifier                        445    258.8    269.0    161.9    174.0
    registers u_tapfile                          1482    260.2    273.7    160.4    177.3
    registers u_lane0                            1245    258.4    269.1    159.1    170.8
    registers u_lane1                            1223    256.9    269.4    158.3    171.0
    registers u_output                            189    255.2    259.1    161.2    163.6
    registers u_config                            325    249.6    263.9    157.5    167.1
    registers u_reset_core                          4    251.5    259.5    159.3    162.3
    clock gates u_linebuf                          56    228.3    243.9    145.5    159.4
    clock gates u_linebuf.u_bank[0]                40    230.1    243.6    149.9    158.6
    clock gates u_linebuf.u_bank[1]                44    228.9    244.1    148.3    158.9
    clock gates u_linebuf.u_bank[2]                49    222.2    244.2    140.6    159.7
    clock gates u_linebuf.u_bank[3]                49    223.7    244.2    141.0    159.6
    clock gates u_window                           59    224.4    242.0    140.1    153.7
    clock gates u_tensor                           35    230.4    240.8    144.8    157.3
    clock gates u_classifier                       32    229.8    239.0    145.0    156.2
    clock gates u_tapfile                          64    223.2    233.7    138.8    153.1
    clock gates u_lane0                            70    223.6    238.9    139.1    152.3
    clock gates u_lane1                            73    223.4    238.4    138.9    151.8
    SRAM u_linebuf.u_bank[0].u_wide.u_ram           1    204.9    204.9    136.8    136.8
    SRAM u_linebuf.u_bank[0].u_narrow.u_ram         1    205.3    205.3    136.8    136.8
    SRAM u_linebuf.u_bank[1].u_wide.u_ram           1    211.2    211.2    136.2    136.2
    SRAM u_linebuf.u_bank[1].u_narrow.u_ram         1    196.4    196.4    122.0    122.0
    SRAM u_linebuf.u_bank[2].u_wide.u_ram           1    201.2    201.2    132.9    132.9
    SRAM u_linebuf.u_bank[2].u_narrow.u_ram         1    203.6    203.6    135.4    135.4
    SRAM u_linebuf.u_bank[3].u_wide.u_ram           1    194.1    194.1    133.6    133.6
    SRAM u_linebuf.u_bank[3].u_narrow.u_ram         1    200.6    200.6    126.3    126.3
    
    skew of clk (ps)                            sinks       SS       FF
    every sink                                   9175     80.1     56.0
    registers only                               9167     24.6     20.5
    
    lead of each SRAM clock, the arrival at its interface registers less its own (ps)
    SRAM                               drivers  SS mean   SS min  FF mean   FF min  capture  SS mean   SS min  FF mean   FF min
    u_linebuf.u_bank[0].u_wide.u_ram       302     64.9     52.2     37.3     26.0      496     62.9     55.9     35.9     31.0
    u_linebuf.u_bank[0].u_narrow.u_ram      45     61.8     54.2     34.5     26.0       64     59.0     52.2     29.5     23.4
    u_linebuf.u_bank[1].u_wide.u_ram       302     56.1     47.4     35.3     26.1      496     55.8     48.0     35.2     31.0
    u_linebuf.u_bank[1].u_narrow.u_ram      45     70.3     61.4     48.7     40.2       64     68.0     58.2     45.7     38.0
    u_linebuf.u_bank[2].u_wide.u_ram       302     62.7     53.1     32.7     27.2      496     61.1     52.3     31.4     25.9
    u_linebuf.u_bank[2].u_narrow.u_ram      45     60.9     50.8     33.3     24.8       64     60.8     53.0     30.5     24.6
    u_linebuf.u_bank[3].u_wide.u_ram       302     68.9     59.6     31.5     24.9      496     68.5     58.8     30.8     24.9
    u_linebuf.u_bank[3].u_narrow.u_ram      45     62.2     54.1     39.1     32.7       64     60.6     53.2     37.0     32.2
    
    insertion delay from ring_clk (ps)          sinks   SS min   SS max   FF min   FF max
    registers u_ring                              354    135.7    144.8     85.7     95.0
    registers u_reset_ring                          4    140.5    141.6     89.7     90.5
    
    skew of ring_clk (ps)                       sinks       SS       FF
    every sink                                    358      9.1      9.3
    registers only                                358      9.1      9.3
    
    PASS every group found at SS and FF, 9175 sinks on clk and 358 on ring_clk, each with an arrival
