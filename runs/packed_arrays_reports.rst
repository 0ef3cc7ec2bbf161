Read-port and clock reports of packed_arrays
============================================

Both reports were made on the extracted final layout of the run
packed_arrays, the read-port report by ``make read-port-report`` and the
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
    lane 0 row 0  +112.2 ps     21  u_tapfile.odd$_DFF_P_                                          u_lane0.tap_sample[0]$_DFF_P_/D     +34.2 ps  u_lane0.tap_sample[16]$_DFF_P_/D
    lane 0 row 1  +128.6 ps     20  u_tapfile.odd$_DFF_P_                                          u_lane0.tap_sample[58]$_DFF_P_/D    +31.2 ps  u_lane0.tap_sample[31]$_DFF_P_/D
    lane 0 row 2  +164.3 ps     20  u_tapfile.g_lane[0].g_row[2].selected_direction[2]$_DFF_P_     u_lane0.tap_sample[61]$_DFF_P_/D    +33.2 ps  u_lane0.tap_sample[67]$_DFF_P_/D
    lane 0 row 3  +112.9 ps     21  u_tapfile.odd$_DFF_P_                                          u_lane0.tap_sample[94]$_DFF_P_/D    +33.9 ps  u_lane0.tap_sample[95]$_DFF_P_/D
    lane 1 row 0  +128.6 ps     20  u_tapfile.g_lane[1].g_row[0].selected_direction[3]$_DFF_P_     u_lane1.tap_sample[1]$_DFF_P_/D     +35.7 ps  u_lane1.tap_sample[18]$_DFF_P_/D
    lane 1 row 1  +173.7 ps     19  u_tapfile.g_lane[1].g_row[1].selected_direction[0]$_DFF_P_     u_lane1.tap_sample[31]$_DFF_P_/D    +35.4 ps  u_lane1.tap_sample[38]$_DFF_P_/D
    lane 1 row 2  +108.1 ps     19  u_tapfile.g_lane[1].g_row[2].selected_direction[0]$_DFF_P_     u_lane1.tap_sample[71]$_DFF_P_/D    +32.2 ps  u_lane1.tap_sample[66]$_DFF_P_/D
    lane 1 row 3  +109.0 ps     21  u_tapfile.g_lane[1].g_row[3].selected_direction[1]$_DFF_P_     u_lane1.tap_sample[116]$_DFF_P_/D   +34.5 ps  u_lane1.tap_sample[109]$_DFF_P_/D

    PASS 8 of 8 read ports timed, worst setup +108.1 ps (lane 1 row 2), worst hold +31.2 ps (lane 0 row 1)

Clocks
------

::

    clock report, late rising arrivals without the SDC's derates
    SS: mode func, propagated clocks, layout 14_final.def, parasitics from 14_final.spef
    FF: mode func, propagated clocks, layout 14_final.def, parasitics from 14_final.spef

    insertion delay from clk (ps)               sinks   SS min   SS max   FF min   FF max
    registers u_input                             236    267.7    280.4    166.9    175.7
    registers u_linebuf                           263    267.2    288.3    165.3    179.2
    registers u_linebuf.u_bank[0]                 654    266.0    282.8    164.6    174.1
    registers u_linebuf.u_bank[1]                 654    265.4    285.3    163.8    175.3
    registers u_linebuf.u_bank[2]                 654    264.6    282.6    166.1    178.7
    registers u_linebuf.u_bank[3]                 654    266.4    282.0    166.9    177.0
    registers u_window                            707    273.4    282.6    169.6    177.3
    registers u_tensor                            432    266.9    280.7    168.5    177.9
    registers u_classifier                        445    272.6    281.3    172.4    178.6
    registers u_tapfile                          1482    274.8    282.0    170.3    177.7
    registers u_lane0                            1245    267.6    281.7    169.8    178.1
    registers u_lane1                            1223    267.8    281.1    169.4    177.2
    registers u_output                            189    269.5    276.3    171.3    176.0
    registers u_config                            325    266.7    278.2    169.0    177.6
    registers u_reset_core                          4    266.0    276.4    168.6    175.3
    clock gates u_linebuf                          54    243.7    255.7    149.7    162.6
    clock gates u_linebuf.u_bank[0]                27    241.0    254.5    148.7    160.7
    clock gates u_linebuf.u_bank[1]                31    241.8    254.2    148.9    160.4
    clock gates u_linebuf.u_bank[2]                35    241.8    255.6    152.0    162.5
    clock gates u_linebuf.u_bank[3]                37    241.6    254.4    151.7    161.1
    clock gates u_window                           34    241.2    250.7    150.8    159.7
    clock gates u_tensor                           35    245.4    250.8    151.8    160.2
    clock gates u_classifier                       32    244.6    251.1    155.4    160.4
    clock gates u_tapfile                          64    241.5    246.6    151.0    156.7
    clock gates u_lane0                            87    242.2    252.4    152.4    161.3
    clock gates u_lane1                            69    242.2    249.7    151.6    159.0
    SRAM u_linebuf.u_bank[0].u_wide.u_ram           1    224.2    224.2    133.3    133.3
    SRAM u_linebuf.u_bank[0].u_narrow.u_ram         1    216.6    216.6    143.9    143.9
    SRAM u_linebuf.u_bank[1].u_wide.u_ram           1    219.8    219.8    128.8    128.8
    SRAM u_linebuf.u_bank[1].u_narrow.u_ram         1    228.7    228.7    138.3    138.3
    SRAM u_linebuf.u_bank[2].u_wide.u_ram           1    221.0    221.0    142.2    142.2
    SRAM u_linebuf.u_bank[2].u_narrow.u_ram         1    217.7    217.7    144.1    144.1
    SRAM u_linebuf.u_bank[3].u_wide.u_ram           1    215.6    215.6    142.7    142.7
    SRAM u_linebuf.u_bank[3].u_narrow.u_ram         1    224.2    224.2    132.9    132.9

    skew of clk (ps)                            sinks       SS       FF
    every sink                                   9175     72.7     50.3
    registers only                               9167     23.7     15.4

    lead of each SRAM clock, the arrival at its interface registers less its own (ps)
    SRAM                               drivers  SS mean   SS min  FF mean   FF min  capture  SS mean   SS min  FF mean   FF min
    u_linebuf.u_bank[0].u_wide.u_ram       302     54.0     44.5     37.6     35.5      496     51.0     41.8     36.0     31.3
    u_linebuf.u_bank[0].u_narrow.u_ram      45     59.5     52.1     28.8     26.4       64     58.6     54.0     27.7     25.1
    u_linebuf.u_bank[1].u_wide.u_ram       302     58.3     47.1     42.2     36.8      496     56.4     45.6     41.4     35.0
    u_linebuf.u_bank[1].u_narrow.u_ram      45     48.4     38.2     34.7     29.4       64     46.6     42.0     33.6     30.8
    u_linebuf.u_bank[2].u_wide.u_ram       302     57.7     47.7     32.2     26.5      496     55.3     43.6     31.2     23.9
    u_linebuf.u_bank[2].u_narrow.u_ram      45     58.7     51.0     29.0     26.3       64     55.9     48.0     26.9     22.7
    u_linebuf.u_bank[3].u_wide.u_ram       302     61.5     53.0     31.0     27.2      496     60.9     50.8     30.6     25.2
    u_linebuf.u_bank[3].u_narrow.u_ram      45     52.0     44.4     39.6     37.1       64     50.1     43.1     38.2     34.0

    insertion delay from ring_clk (ps)          sinks   SS min   SS max   FF min   FF max
    registers u_ring                              354    156.5    160.4    100.8    103.7
    registers u_reset_ring                          4    159.2    159.4    102.4    102.6

    skew of ring_clk (ps)                       sinks       SS       FF
    every sink                                    358      4.0      2.9
    registers only                                358      4.0      2.9

    PASS every group found at SS and FF, 9175 sinks on clk and 358 on ring_clk, each with an arrival
