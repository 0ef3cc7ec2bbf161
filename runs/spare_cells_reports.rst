Read-port and clock reports of spare_cells
==========================================

Both reports were made on the extracted final layout of the run
spare_cells (release 1.2), the read-port report by ``make read-port-report``
and the clock report by ``make clock-report``, and are copied here as they
were written. Setup and hold are timed with the functional constraints and
their derates, each corner in a session of its own. The clock figures are
late rising arrivals without the derates. Arrivals at the SRAMs rest on
typical-only macro views and are estimates.

The read ports lost 20 to 45 ps of setup against release 1.1
(runs/hold_recovery_reports.rst: +105.8 to +160.4 ps). The tap file's
read-mux trees run east into the lanes, where the second grid of spare
clusters stands, but the run did not show how much of the loss the spares'
rows explain and how much the new netlist's placement. All eight ports
still close, the worst with +66.3 ps.

Read ports
----------

::

    read ports of the tap file, setup at SS and hold at FF
    setup: mode func, propagated clocks, layout 14_final.def, parasitics from 14_final.spef
    hold: mode func, propagated clocks, layout 14_final.def, parasitics from 14_final.spef
    depth: cells on the data path between the two registers
    
    port           setup SS  depth  start point                                                    end point                            hold FF  hold end point
    lane 0 row 0   +95.2 ps     19  u_tapfile.g_lane[0].g_row[0].selected_direction[2]$_DFF_P_     u_lane0.tap_sample[4]$_DFF_P_/D     +37.9 ps  u_lane0.tap_sample[3]$_DFF_P_/D
    lane 0 row 1   +79.9 ps     18  u_tapfile.g_lane[0].g_row[1].selected_direction[0]$_DFF_P_     u_lane0.tap_sample[40]$_DFF_P_/D    +39.5 ps  u_lane0.tap_sample[36]$_DFF_P_/D
    lane 0 row 2  +103.7 ps     19  u_tapfile.g_lane[0].g_row[2].selected_direction[1]$_DFF_P_     u_lane0.tap_sample[71]$_DFF_P_/D    +34.0 ps  u_lane0.tap_sample[86]$_DFF_P_/D
    lane 0 row 3   +99.4 ps     18  u_tapfile.g_lane[0].g_row[3].selected_direction[1]$_DFF_P_     u_lane0.tap_sample[90]$_DFF_P_/D    +33.8 ps  u_lane0.tap_sample[104]$_DFF_P_/D
    lane 1 row 0  +108.7 ps     18  u_tapfile.g_lane[1].g_row[0].selected_direction[1]$_DFF_P_     u_lane1.tap_sample[5]$_DFF_P_/D     +36.7 ps  u_lane1.tap_sample[19]$_DFF_P_/D
    lane 1 row 1  +119.0 ps     20  u_tapfile.g_lane[1].g_row[1].selected_direction[0]$_DFF_P_     u_lane1.tap_sample[50]$_DFF_P_/D    +40.9 ps  u_lane1.tap_sample[36]$_DFF_P_/D
    lane 1 row 2   +66.3 ps     20  u_tapfile.g_lane[1].g_row[2].selected_direction[1]$_DFF_P_     u_lane1.tap_sample[84]$_DFF_P_/D    +32.1 ps  u_lane1.tap_sample[86]$_DFF_P_/D
    lane 1 row 3   +86.2 ps     21  u_tapfile.g_lane[1].g_row[3].selected_direction[0]$_DFF_P_     u_lane1.tap_sample[91]$_DFF_P_/D    +34.5 ps  u_lane1.tap_sample[113]$_DFF_P_/D
    
    PASS 8 of 8 read ports timed, worst setup +66.3 ps (lane 1 row 2), worst hold +32.1 ps (lane 1 row 2)

Clock
-----

::

    clock report, late rising arrivals without the SDC's derates
    SS: mode func, propagated clocks, layout 14_final.def, parasitics from 14_final.spef
    FF: mode func, propagated clocks, layout 14_final.def, parasitics from 14_final.spef
    
    insertion delay from clk (ps)               sinks   SS min   SS max   FF min   FF max
    registers u_input                             236    255.4    270.7    163.1    172.1
    registers u_linebuf                           263    252.0    276.1    164.7    180.7
    registers u_linebuf.u_bank[0]                 654    254.3    280.0    164.0    182.7
    registers u_linebuf.u_bank[1]                 654    255.6    281.0    163.3    183.1
    registers u_linebuf.u_bank[2]                 654    248.2    278.1    163.1    179.7
    registers u_linebuf.u_bank[3]                 654    258.7    277.1    166.6    181.4
    registers u_window                            707    258.9    275.9    166.3    177.6
    registers u_tensor                            432    260.6    270.8    164.9    175.2
    registers u_classifier                        445    266.8    272.9    168.8    175.9
    registers u_tapfile                          1482    266.7    275.4    169.0    179.8
    registers u_lane0                            1245    259.7    273.3    164.9    177.9
    registers u_lane1                            1223    263.8    273.7    166.9    177.9
    registers u_output                            189    259.0    267.4    167.5    172.8
    registers u_config                            325    257.8    270.7    165.2    175.8
    registers u_reset_core                          4    259.4    269.7    168.1    169.9
    clock gates u_linebuf                          58    234.0    250.2    153.3    168.6
    clock gates u_linebuf.u_bank[0]                31    232.0    246.1    152.3    161.4
    clock gates u_linebuf.u_bank[1]                29    231.5    247.9    148.4    166.6
    clock gates u_linebuf.u_bank[2]                32    228.8    246.1    149.1    161.4
    clock gates u_linebuf.u_bank[3]                36    231.6    246.1    151.1    160.9
    clock gates u_window                           44    233.5    245.2    150.1    159.4
    clock gates u_tensor                           35    234.1    243.1    150.5    158.3
    clock gates u_classifier                       32    237.3    242.2    151.3    158.1
    clock gates u_tapfile                          64    233.7    238.3    149.5    157.3
    clock gates u_lane0                            78    234.3    243.5    151.7    160.7
    clock gates u_lane1                            69    233.8    243.4    150.8    160.6
    SRAM u_linebuf.u_bank[0].u_wide.u_ram           1    221.1    221.1    136.6    136.6
    SRAM u_linebuf.u_bank[0].u_narrow.u_ram         1    209.4    209.4    136.3    136.3
    SRAM u_linebuf.u_bank[1].u_wide.u_ram           1    216.6    216.6    133.6    133.6
    SRAM u_linebuf.u_bank[1].u_narrow.u_ram         1    214.9    214.9    132.7    132.7
    SRAM u_linebuf.u_bank[2].u_wide.u_ram           1    207.7    207.7    143.5    143.5
    SRAM u_linebuf.u_bank[2].u_narrow.u_ram         1    213.9    213.9    141.0    141.0
    SRAM u_linebuf.u_bank[3].u_wide.u_ram           1    206.2    206.2    143.2    143.2
    SRAM u_linebuf.u_bank[3].u_narrow.u_ram         1    222.0    222.0    139.0    139.0
    registers top                                 110    255.3    275.3    162.2    177.2
    
    skew of clk (ps)                            sinks       SS       FF
    every sink                                   9285     74.8     50.4
    registers only                               9277     32.9     20.9
    
    lead of each SRAM clock, the arrival at its interface registers less its own (ps)
    SRAM                               drivers  SS mean   SS min  FF mean   FF min  capture  SS mean   SS min  FF mean   FF min
    u_linebuf.u_bank[0].u_wide.u_ram       302     54.2     48.7     40.0     33.4      496     50.3     36.6     37.8     28.4
    u_linebuf.u_bank[0].u_narrow.u_ram      45     67.0     60.4     42.8     33.7       64     61.8     45.0     40.3     27.8
    u_linebuf.u_bank[1].u_wide.u_ram       302     57.9     51.2     43.0     35.2      496     54.8     39.0     41.0     29.8
    u_linebuf.u_bank[1].u_narrow.u_ram      45     58.9     54.9     41.4     37.3       64     53.9     45.5     38.7     33.5
    u_linebuf.u_bank[2].u_wide.u_ram       302     65.5     56.8     32.1     26.5      496     60.6     44.0     29.6     20.5
    u_linebuf.u_bank[2].u_narrow.u_ram      45     59.9     54.5     36.4     29.0       64     54.0     34.2     33.2     22.1
    u_linebuf.u_bank[3].u_wide.u_ram       302     66.8     63.6     32.6     26.8      496     63.7     52.5     31.4     24.3
    u_linebuf.u_bank[3].u_narrow.u_ram      45     50.9     47.7     35.2     31.0       64     47.0     39.5     33.4     27.6
    
    insertion delay from ring_clk (ps)          sinks   SS min   SS max   FF min   FF max
    registers u_ring                              354    157.0    159.3     99.8    102.4
    registers u_reset_ring                          4    157.1    158.9    100.2    101.5
    registers top                                  10    157.2    158.5     99.8    101.5
    
    skew of ring_clk (ps)                       sinks       SS       FF
    every sink                                    368      2.3      2.6
    registers only                                368      2.3      2.6
    
    PASS every group found at SS and FF, 9285 sinks on clk and 368 on ring_clk, each with an arrival
