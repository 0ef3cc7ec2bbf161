Read-port and clock reports of hold_recovery
============================================

Both reports were made on the extracted final layout of the run
hold_recovery, the read-port report by ``make read-port-report`` and the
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
    lane 0 row 0  +105.8 ps     21  u_tapfile.odd$_DFF_P_                                          u_lane0.tap_sample[0]$_DFF_P_/D     +34.6 ps  u_lane0.tap_sample[19]$_DFF_P_/D
    lane 0 row 1  +124.3 ps     20  u_tapfile.odd$_DFF_P_                                          u_lane0.tap_sample[58]$_DFF_P_/D    +34.7 ps  u_lane0.tap_sample[34]$_DFF_P_/D
    lane 0 row 2  +160.4 ps     20  u_tapfile.g_lane[0].g_row[2].selected_direction[2]$_DFF_P_     u_lane0.tap_sample[61]$_DFF_P_/D    +34.0 ps  u_lane0.tap_sample[63]$_DFF_P_/D
    lane 0 row 3  +114.2 ps     21  u_tapfile.odd$_DFF_P_                                          u_lane0.tap_sample[94]$_DFF_P_/D    +33.9 ps  u_lane0.tap_sample[106]$_DFF_P_/D
    lane 1 row 0  +129.0 ps     20  u_tapfile.g_lane[1].g_row[0].selected_direction[3]$_DFF_P_     u_lane1.tap_sample[4]$_DFF_P_/D     +36.0 ps  u_lane1.tap_sample[19]$_DFF_P_/D
    lane 1 row 1  +154.3 ps     19  u_tapfile.g_lane[1].g_row[1].selected_direction[3]$_DFF_P_     u_lane1.tap_sample[31]$_DFF_P_/D    +37.2 ps  u_lane1.tap_sample[34]$_DFF_P_/D
    lane 1 row 2  +111.8 ps     19  u_tapfile.g_lane[1].g_row[2].selected_direction[2]$_DFF_P_     u_lane1.tap_sample[71]$_DFF_P_/D    +34.6 ps  u_lane1.tap_sample[64]$_DFF_P_/D
    lane 1 row 3  +106.6 ps     21  u_tapfile.g_lane[1].g_row[3].selected_direction[1]$_DFF_P_     u_lane1.tap_sample[116]$_DFF_P_/D   +35.3 ps  u_lane1.tap_sample[106]$_DFF_P_/D

    PASS 8 of 8 read ports timed, worst setup +105.8 ps (lane 0 row 0), worst hold +33.9 ps (lane 0 row 3)

Clocks
------

::

    clock report, late rising arrivals without the SDC's derates
    SS: mode func, propagated clocks, layout 14_final.def, parasitics from 14_final.spef
    FF: mode func, propagated clocks, layout 14_final.def, parasitics from 14_final.spef

    insertion delay from clk (ps)               sinks   SS min   SS max   FF min   FF max
    registers u_input                             236    266.6    280.2    167.0    175.7
    registers u_linebuf                           263    267.2    288.3    165.2    178.9
    registers u_linebuf.u_bank[0]                 654    265.9    286.0    164.4    179.2
    registers u_linebuf.u_bank[1]                 654    265.1    287.1    163.5    177.1
    registers u_linebuf.u_bank[2]                 654    263.7    286.1    165.3    179.1
    registers u_linebuf.u_bank[3]                 654    265.9    284.3    166.1    178.4
    registers u_window                            707    273.4    282.1    169.4    177.1
    registers u_tensor                            432    266.0    280.0    168.3    177.4
    registers u_classifier                        445    271.9    280.5    171.4    178.1
    registers u_tapfile                          1482    274.6    281.7    170.2    177.3
    registers u_lane0                            1245    267.3    281.6    169.5    177.9
    registers u_lane1                            1223    267.5    279.4    169.0    176.3
    registers u_output                            189    268.4    275.2    170.4    175.0
    registers u_config                            325    264.8    276.7    167.2    176.3
    registers u_reset_core                          4    265.1    276.3    167.9    175.0
    clock gates u_linebuf                          54    243.8    255.6    149.5    162.0
    clock gates u_linebuf.u_bank[0]                23    240.7    251.7    148.3    156.6
    clock gates u_linebuf.u_bank[1]                29    241.6    251.3    148.6    157.2
    clock gates u_linebuf.u_bank[2]                35    241.1    254.9    151.3    161.9
    clock gates u_linebuf.u_bank[3]                37    240.8    254.2    151.0    160.2
    clock gates u_window                           34    241.1    250.2    150.5    159.4
    clock gates u_tensor                           35    244.3    249.8    151.6    159.5
    clock gates u_classifier                       32    243.5    250.3    154.4    159.9
    clock gates u_tapfile                          64    241.2    246.3    150.8    156.3
    clock gates u_lane0                            87    241.3    251.3    151.6    160.4
    clock gates u_lane1                            69    241.6    249.9    150.8    158.2
    SRAM u_linebuf.u_bank[0].u_wide.u_ram           1    223.1    223.1    132.4    132.4
    SRAM u_linebuf.u_bank[0].u_narrow.u_ram         1    215.5    215.5    143.1    143.1
    SRAM u_linebuf.u_bank[1].u_wide.u_ram           1    218.9    218.9    128.2    128.2
    SRAM u_linebuf.u_bank[1].u_narrow.u_ram         1    227.7    227.7    137.2    137.2
    SRAM u_linebuf.u_bank[2].u_wide.u_ram           1    218.4    218.4    139.3    139.3
    SRAM u_linebuf.u_bank[2].u_narrow.u_ram         1    222.7    222.7    142.2    142.2
    SRAM u_linebuf.u_bank[3].u_wide.u_ram           1    214.4    214.4    141.7    141.7
    SRAM u_linebuf.u_bank[3].u_narrow.u_ram         1    231.8    231.8    137.3    137.3

    skew of clk (ps)                            sinks       SS       FF
    every sink                                   9175     73.9     51.0
    registers only                               9167     24.6     15.7

    lead of each SRAM clock, the arrival at its interface registers less its own (ps)
    SRAM                               drivers  SS mean   SS min  FF mean   FF min  capture  SS mean   SS min  FF mean   FF min
    u_linebuf.u_bank[0].u_wide.u_ram       302     58.5     54.3     39.9     37.7      496     53.4     42.8     37.4     32.0
    u_linebuf.u_bank[0].u_narrow.u_ram      45     66.2     59.5     31.9     27.6       64     60.7     54.1     28.5     25.1
    u_linebuf.u_bank[1].u_wide.u_ram       302     63.4     49.4     44.4     39.0      496     59.2     46.2     42.6     35.2
    u_linebuf.u_bank[1].u_narrow.u_ram      45     52.6     40.6     36.6     30.1       64     49.2     42.0     35.1     31.1
    u_linebuf.u_bank[2].u_wide.u_ram       302     63.6     59.0     36.1     32.5      496     59.0     46.0     34.2     26.5
    u_linebuf.u_bank[2].u_narrow.u_ram      45     57.5     51.5     32.0     28.5       64     51.5     41.0     28.6     23.1
    u_linebuf.u_bank[3].u_wide.u_ram       302     66.1     60.0     33.0     29.3      496     63.1     51.5     31.6     25.6
    u_linebuf.u_bank[3].u_narrow.u_ram      45     48.4     45.6     36.3     34.5       64     43.9     34.7     34.0     28.8

    insertion delay from ring_clk (ps)          sinks   SS min   SS max   FF min   FF max
    registers u_ring                              354    156.5    160.3    100.8    103.4
    registers u_reset_ring                          4    158.8    159.0    102.1    102.3

    skew of ring_clk (ps)                       sinks       SS       FF
    every sink                                    358      3.8      2.6
    registers only                                358      3.8      2.6

    PASS every group found at SS and FF, 9175 sinks on clk and 358 on ring_clk, each with an arrival
