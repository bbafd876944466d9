.. Written by scripts/lef_ports.py from the hand-off LEFs of the ten-engine block and the six-engine derivative.

Ports of the six-engine derivative
==================================

We compare the port abstract of the six-engine derivative with that of the ten-engine block. The memory-test buses on the north edge lose the bits of the missing engines. Every other port keeps its direction, edge and layer, and only its position along the shorter edges moves.

.. list-table:: Outline
   :header-rows: 1

   * - Block
     - Width (um)
     - Height (um)
     - North pins
   * - 10 engines
     - 312.498
     - 63.18
     - 1620
   * - 6 engines
     - 292.032
     - 59.4
     - 972

.. list-table:: Memory-test buses
   :header-rows: 1

   * - Bus
     - Direction
     - Bits, ten
     - Bits, six
     - Layers
   * - mt_addr
     - output
     - 160
     - 96
     - M5, M7
   * - mt_ce
     - output
     - 10
     - 6
     - M5
   * - mt_rdata
     - input
     - 720
     - 432
     - M7
   * - mt_wdata
     - output
     - 720
     - 432
     - M5
   * - mt_we
     - output
     - 10
     - 6
     - M7

A span runs from the first pin centre to the last. The pitch is the mean over the group, with the gaps between buses included.

.. list-table:: Memory-test pins by engine
   :header-rows: 1

   * - Engine
     - Pins, ten
     - x span, ten (um)
     - Pitch, ten (um)
     - Pins, six
     - x span, six (um)
     - Pitch, six (um)
   * - 0
     - 162
     - 25.260 to 47.952
     - 0.141
     - 162
     - 23.724 to 45.968
     - 0.138
   * - 1
     - 162
     - 61.308 to 72.464
     - 0.069
     - 162
     - 59.628 to 78.352
     - 0.116
   * - 2
     - 162
     - 72.972 to 84.176
     - 0.070
     - 162
     - 80.076 to 107.088
     - 0.168
   * - 3
     - 162
     - 84.636 to 100.176
     - 0.097
     - 162
     - 177.468 to 197.328
     - 0.123
   * - 4
     - 162
     - 101.292 to 117.520
     - 0.101
     - 162
     - 210.540 to 232.848
     - 0.139
   * - 5
     - 162
     - 187.836 to 210.640
     - 0.142
     - 162
     - 250.812 to 273.104
     - 0.138
   * - 6
     - 162
     - 223.836 to 235.024
     - 0.069
     - 0
     -
     -
   * - 7
     - 162
     - 235.500 to 246.736
     - 0.070
     - 0
     -
     -
   * - 8
     - 162
     - 247.164 to 256.848
     - 0.060
     - 0
     -
     -
   * - 9
     - 162
     - 270.012 to 292.304
     - 0.138
     - 0
     -
     -

Along the west and east edges a span is in y, elsewhere in x. The supply pins are stripes over the block and touch no edge.

.. list-table:: Other ports
   :header-rows: 1

   * - Port
     - Bits
     - Direction
     - Edge
     - Layers
     - Span, ten (um)
     - Span, six (um)
   * - ahb_haddr
     - 16
     - input
     - west
     - M4
     - 46.800 to 56.076
     - 43.984 to 52.668
   * - ahb_hrdata
     - 32
     - output
     - west
     - M4
     - 7.248 to 26.364
     - 7.248 to 24.780
   * - ahb_hready
     - 1
     - input
     - west
     - M4
     - 59.820
     - 56.124
   * - ahb_hreadyout
     - 1
     - output
     - west
     - M4
     - 6.540
     - 6.204
   * - ahb_hresp
     - 1
     - output
     - west
     - M6
     - 5.904
     - 5.648
   * - ahb_hsel
     - 1
     - input
     - west
     - M4
     - 61.308
     - 57.324
   * - ahb_hsize
     - 3
     - input
     - west
     - M6
     - 56.720 to 57.936
     - 53.264 to 54.416
   * - ahb_htrans
     - 2
     - input
     - west
     - M6
     - 58.572 to 59.216
     - 54.972 to 55.888
   * - ahb_hwdata
     - 32
     - input
     - west
     - M4
     - 26.960 to 46.188
     - 25.360 to 43.356
   * - ahb_hwrite
     - 1
     - input
     - west
     - M6
     - 61.264
     - 56.720
   * - clk_fabric
     - 1
     - input
     - west
     - M4
     - 5.292
     - 5.052
   * - rst_fabric_n
     - 1
     - input
     - west
     - M6
     - 4.688
     - 4.496
   * - tck
     - 1
     - input
     - west
     - M4
     - 4.044
     - 3.900
   * - tdi
     - 1
     - input
     - west
     - M6
     - 2.192
     - 2.128
   * - tdo
     - 1
     - output
     - west
     - M4
     - 1.548
     - 1.548
   * - tms
     - 1
     - input
     - west
     - M4
     - 2.796
     - 2.748
   * - trst_n
     - 1
     - input
     - west
     - M6
     - 3.408
     - 3.344
   * - lt_se
     - 4
     - output
     - south
     - M5
     - 46.332 to 247.164
     - 44.748 to 233.820
   * - lt_si
     - 512
     - output
     - south
     - M7
     - 47.440 to 271.440
     - 44.880 to 251.408
   * - lt_so
     - 512
     - input
     - south
     - M5
     - 47.484 to 271.452
     - 45.036 to 251.436
   * - clk_core
     - 1
     - input
     - east
     - M6
     - 30.352
     - 28.880
   * - rst_core_n
     - 1
     - input
     - east
     - M4
     - 29.916
     - 28.092
   * - scan_en
     - 1
     - input
     - east
     - M6
     - 29.456
     - 27.728
   * - scan_in
     - 32
     - input
     - east
     - M6
     - 2.000 to 28.880
     - 2.000 to 26.896
   * - scan_out
     - 32
     - output
     - east
     - M4
     - 1.548 to 28.188
     - 1.548 to 26.508
   * - sys_boot_ready
     - 1
     - output
     - east
     - M4
     - 61.308
     - 57.084
   * - sys_boot_record
     - 64
     - input
     - east
     - M6
     - 33.324 to 61.264
     - 31.356 to 56.656
   * - sys_boot_valid
     - 1
     - input
     - east
     - M6
     - 61.392
     - 57.488
   * - sys_busy
     - 1
     - output
     - east
     - M6
     - 32.912
     - 30.928
   * - sys_done
     - 1
     - output
     - east
     - M4
     - 32.460
     - 30.540
   * - sys_fault
     - 4
     - output
     - east
     - M6
     - 30.732 to 32.080
     - 28.908 to 30.160
   * - test_mode
     - 1
     - input
     - east
     - M4
     - 29.052
     - 27.324
   * - VDD
     - 1
     - inout
     - none
     - M9
     - 2.540 to 308.540
     - 2.540 to 290.540
   * - VSS
     - 1
     - inout
     - none
     - M9
     - 5.540 to 305.540
     - 5.540 to 287.540

.. list-table:: Logic-test pins on the south edge by controller
   :header-rows: 1

   * - Controller
     - Pins, ten
     - x span, ten (um)
     - Pitch, ten (um)
     - Pins, six
     - x span, six (um)
     - Pitch, six (um)
   * - 0
     - 257
     - 46.332 to 84.060
     - 0.147
     - 257
     - 44.748 to 78.876
     - 0.133
   * - 1
     - 257
     - 105.660 to 130.236
     - 0.096
     - 257
     - 101.148 to 119.532
     - 0.072
   * - 2
     - 257
     - 187.836 to 225.564
     - 0.147
     - 257
     - 177.468 to 212.220
     - 0.136
   * - 3
     - 257
     - 247.164 to 271.452
     - 0.095
     - 257
     - 233.820 to 251.436
     - 0.069
