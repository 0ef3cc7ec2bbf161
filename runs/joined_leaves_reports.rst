Read-port and clock reports of joined_leaves
============================================

Both reports were made on the extracted final layout of the run
joined_leaves, the read-port report by ``make read-port-report`` and the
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
    lane 0 row 0  +156.1 ps     19  u_tapfile.odd$_DFF_P_                                          u_lane0.tap_sample[9]$_DFF_P_/D     +33.5 ps  u_lane0.tap_sample[17]$_DFF_P_/D
    lane 0 row 1  +180.3 ps     19  u_tapfile.g_lane[0].g_row[1].selected_direction[2]$_DFF_P_     u_lane0.tap_sample[40]$_DFF_P_/D    +33.4 ps  u_lane0.tap_sample[59]$_DFF_P_/D
    lane 0 row 2  +121.9 ps     18  u_tapfile.odd$_DFF_P_                                          u_lane0.tap_sample[70]$_DFF_P_/D    +31.4 ps  u_lane0.tap_sample[83]$_DFF_P_/D
    lane 0 row 3  +150.5 ps     18  u_tapfile.g_lane[0].g_row[3].selected_direction[0]$_DFF_P_     u_lane0.tap_sample[97]$_DFF_P_/D    +34.2 ps  u_lane0.tap_sample[108]$_DFF_P_/D
    lane 1 row 0  +107.8 ps     19  u_tapfile.g_lane[1].g_row[0].selected_direction[3]$_DFF_P_     u_lane1.tap_sample[6]$_DFF_P_/D     +34.0 ps  u_lane1.tap_sample[18]$_DFF_P_/D
    lane 1 row 1   +88.3 ps     20  u_tapfile.g_lane[1].g_row[1].selected_direction[0]$_DFF_P_     u_lane1.tap_sample[30]$_DFF_P_/D    +33.5 ps  u_lane1.tap_sample[53]$_DFF_P_/D
    lane 1 row 2  +160.6 ps     19  u_tapfile.g_lane[1].g_row[2].selected_direction[2]$_DFF_P_     u_lane1.tap_sample[63]$_DFF_P_/D    +31.4 ps  u_lane1.tap_sample[85]$_DFF_P_/D
    lane 1 row 3  +146.2 ps     19  u_tapfile.g_lane[1].g_row[3].selected_direction[1]$_DFF_P_     u_lane1.tap_sample[95]$_DFF_P_/D    +32.4 ps  u_lane1.tap_sample[107]$_DFF_P_/D

    PASS 8 of 8 read ports timed, worst setup +88.3 ps (lane 1 row 1), worst hold +31.4 ps (lane 1 row 2)

Clocks
------

::

    clock report, late rising arrivals without the SDC's derates
    SS: mode func, propagated clocks, layout 14_final.def, parasitics from 14_final.spef
    FF: mode func, propagated clocks, layout 14_final.def, parasitics from 14_final.spef

    insertion delay from clk (ps)               sinks   SS min   SS max   FF min   FF max
    registers u_input                             236    254.3    270.1    160.2    174.3
    registers u_linebuf                           263    249.9    273.8    160.7    176.2
    registers u_linebuf.u_bank[0]                 654    251.6    273.9    158.3    178.0
    registers u_linebuf.u_bank[1]                 654    250.2    275.0    159.4    178.0
    registers u_linebuf.u_bank[2]                 654    247.8    269.5    156.4    171.2
    registers u_linebuf.u_bank[3]                 654    247.6    273.7    155.0    173.4
    registers u_window                            707    251.8    273.4    158.6    176.8
    registers u_tensor                            432    258.2    274.7    161.9    177.1
    registers u_classifier                        445    260.4    270.8    162.9    175.0
    registers u_tapfile                          1482    261.4    274.3    161.4    177.6
    registers u_lane0                            1245    259.3    269.8    160.2    171.2
    registers u_lane1                            1223    258.4    270.2    158.7    171.4
    registers u_output                            189    256.2    260.1    161.7    164.1
    registers u_config                            325    250.5    265.2    157.9    167.8
    registers u_reset_core                          4    253.2    260.7    160.4    163.1
    clock gates u_linebuf                          56    229.3    243.2    146.2    158.5
    clock gates u_linebuf.u_bank[0]                29    230.6    243.8    148.1    159.5
    clock gates u_linebuf.u_bank[1]                33    229.4    242.2    148.5    157.7
    clock gates u_linebuf.u_bank[2]                34    223.0    242.1    141.0    158.3
    clock gates u_linebuf.u_bank[3]                25    224.8    241.9    141.8    158.1
    clock gates u_window                           59    226.4    242.5    141.2    154.0
    clock gates u_tensor                           35    231.9    242.4    145.7    158.2
    clock gates u_classifier                       32    231.1    240.8    145.9    157.3
    clock gates u_tapfile                          64    224.9    234.3    139.8    153.4
    clock gates u_lane0                            70    224.9    239.7    139.1    152.6
    clock gates u_lane1                            73    224.9    239.2    139.2    152.1
    SRAM u_linebuf.u_bank[0].u_wide.u_ram           1    206.3    206.3    137.5    137.5
    SRAM u_linebuf.u_bank[0].u_narrow.u_ram         1    206.1    206.1    137.2    137.2
    SRAM u_linebuf.u_bank[1].u_wide.u_ram           1    212.1    212.1    136.7    136.7
    SRAM u_linebuf.u_bank[1].u_narrow.u_ram         1    197.6    197.6    122.8    122.8
    SRAM u_linebuf.u_bank[2].u_wide.u_ram           1    201.9    201.9    133.0    133.0
    SRAM u_linebuf.u_bank[2].u_narrow.u_ram         1    205.2    205.2    136.6    136.6
    SRAM u_linebuf.u_bank[3].u_wide.u_ram           1    195.0    195.0    134.0    134.0
    SRAM u_linebuf.u_bank[3].u_narrow.u_ram         1    217.7    217.7    130.6    130.6

    skew of clk (ps)                            sinks       SS       FF
    every sink                                   9175     79.9     55.2
    registers only                               9167     27.4     23.0

    lead of each SRAM clock, the arrival at its interface registers less its own (ps)
    SRAM                               drivers  SS mean   SS min  FF mean   FF min  capture  SS mean   SS min  FF mean   FF min
    u_linebuf.u_bank[0].u_wide.u_ram       302     63.9     47.9     36.7     26.1      496     62.4     51.2     35.6     28.1
    u_linebuf.u_bank[0].u_narrow.u_ram      45     60.2     56.1     33.5     26.5       64     54.5     45.5     27.3     21.2
    u_linebuf.u_bank[1].u_wide.u_ram       302     55.1     38.0     34.7     26.2      496     55.3     43.6     34.8     24.9
    u_linebuf.u_bank[1].u_narrow.u_ram      45     68.9     52.6     47.7     40.0       64     66.1     55.5     44.5     36.6
    u_linebuf.u_bank[2].u_wide.u_ram       302     61.6     56.5     32.3     28.1      496     59.8     45.9     30.9     23.4
    u_linebuf.u_bank[2].u_narrow.u_ram      45     58.0     53.9     31.2     26.2       64     56.8     45.6     28.1     20.4
    u_linebuf.u_bank[3].u_wide.u_ram       302     68.8     61.9     31.4     27.1      496     66.2     55.2     29.6     23.1
    u_linebuf.u_bank[3].u_narrow.u_ram      45     48.4     37.0     36.9     29.1       64     43.8     29.8     33.1     24.4

    insertion delay from ring_clk (ps)          sinks   SS min   SS max   FF min   FF max
    registers u_ring                              354    135.8    145.1     85.6     95.0
    registers u_reset_ring                          4    140.1    141.4     89.3     90.2

    skew of ring_clk (ps)                       sinks       SS       FF
    every sink                                    358      9.3      9.4
    registers only                                358      9.3      9.4

    PASS every group found at SS and FF, 9175 sinks on clk and 358 on ring_clk, each with an arrival
