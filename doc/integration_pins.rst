.. This file is written by scripts/pin_table.tcl from rdc_cluster/final.odb
   (run C9, commit 9b152c5). Edit the script, not this file.

Signal pins
~~~~~~~~~~~

Pins of rdc_cluster in the final database of run C9, commit 9b152c5. Positions are pin
centres in um from the lower left corner of the block, y on the west and east
edges and x on the north and south edges. Bits are listed in the order in
which they meet along the edge, from south to north or from west to east.

.. list-table:: West edge
   :header-rows: 1
   :widths: 22 8 10 10 10 40

   * - Pin
     - Dir
     - Layer
     - From
     - To
     - Bit order
   * - ``afe_sample_3`` [7:0]
     - input
     - Metal3
     - 411.18
     - 652.68
     - 2, 3, 1, 4, 0, 7, 6, 5
   * - ``afe_sample_2`` [7:0]
     - input
     - Metal3
     - 1272.18
     - 1513.68
     - 2, 3, 1, 4, 0, 7, 6, 5
   * - ``clk``
     - input
     - Metal3
     - 1719.90
     - 1719.90
     - 
   * - ``rst_n``
     - input
     - Metal3
     - 1724.10
     - 1724.10
     - 
   * - ``afe_sample_1`` [7:0]
     - input
     - Metal3
     - 2133.18
     - 2374.68
     - 2, 3, 1, 4, 0, 7, 6, 5
   * - ``afe_sample_0`` [7:0]
     - input
     - Metal3
     - 2996.28
     - 3237.78
     - 2, 3, 1, 4, 0, 7, 6, 5

.. list-table:: East edge
   :header-rows: 1
   :widths: 22 8 10 10 10 40

   * - Pin
     - Dir
     - Layer
     - From
     - To
     - Bit order
   * - ``out_data_3`` [7:0]
     - output
     - Metal3
     - 826.98
     - 845.88
     - 0, 7, 6, 5, 4, 3, 2, 1
   * - ``out_valid_3``
     - output
     - Metal3
     - 829.08
     - 829.08
     - 
   * - ``out_erasure_3``
     - output
     - Metal3
     - 831.18
     - 831.18
     - 
   * - ``out_data_2`` [7:0]
     - output
     - Metal3
     - 1687.98
     - 1706.88
     - 0, 7, 6, 5, 4, 3, 2, 1
   * - ``out_valid_2``
     - output
     - Metal3
     - 1690.08
     - 1690.08
     - 
   * - ``out_erasure_2``
     - output
     - Metal3
     - 1692.18
     - 1692.18
     - 
   * - ``out_valid_1``
     - output
     - Metal3
     - 2152.08
     - 2152.08
     - 
   * - ``out_data_1`` [7:0]
     - output
     - Metal3
     - 2158.38
     - 2202.48
     - 7, 1, 2, 3, 6, 0, 5, 4
   * - ``out_erasure_1``
     - output
     - Metal3
     - 2208.78
     - 2208.78
     - 
   * - ``out_erasure_0``
     - output
     - Metal3
     - 2593.08
     - 2593.08
     - 
   * - ``out_data_0`` [7:0]
     - output
     - Metal3
     - 2597.28
     - 2651.88
     - 3, 4, 2, 1, 5, 6, 0, 7
   * - ``out_valid_0``
     - output
     - Metal3
     - 2658.18
     - 2658.18
     - 

.. list-table:: North edge
   :header-rows: 1
   :widths: 22 8 10 10 10 40

   * - Pin
     - Dir
     - Layer
     - From
     - To
     - Bit order
   * - ``scan_out`` [35:0]
     - output
     - Metal4
     - 13.92
     - 1302.72
     - 35, 33, 34, 32, 25, 3, 18, 28, 8, 26, 4, 7, 13, 29, 21, 15, 12, 0, 5, 27, 17, 9, 11, 16, 30, 23, 10, 1, 14, 24, 6, 2, 20, 31, 22, 19
   * - ``scan_in`` [35:0]
     - input
     - Metal4
     - 1115.52
     - 1293.12
     - 35, 33, 34, 32, 11, 10, 7, 18, 0, 4, 5, 3, 25, 31, 27, 23, 19, 15, 26, 1, 30, 28, 22, 17, 14, 6, 2, 8, 24, 13, 16, 20, 9, 29, 12, 21
   * - ``apb_paddr`` [15:0]
     - input
     - Metal4
     - 1120.32
     - 1415.52
     - 1, 0, 10, 3, 12, 8, 11, 9, 2, 13, 14, 6, 7, 15, 4, 5
   * - ``apb_pwdata`` [31:0]
     - input
     - Metal4
     - 1151.52
     - 1420.32
     - 19, 17, 16, 22, 26, 23, 20, 21, 30, 24, 27, 8, 28, 18, 29, 31, 4, 25, 2, 14, 1, 6, 0, 15, 11, 13, 10, 7, 9, 3, 12, 5
   * - ``nbr_north_in`` [3:0]
     - input
     - Metal4
     - 1333.92
     - 1410.72
     - 0, 1, 3, 2
   * - ``nbr_north_out`` [3:0]
     - output
     - Metal4
     - 1360.32
     - 1374.72
     - 0, 3, 2, 1
   * - ``presetn``
     - input
     - Metal4
     - 1384.32
     - 1384.32
     - 
   * - ``test_mode``
     - input
     - Metal4
     - 1386.72
     - 1386.72
     - 
   * - ``apb_pwrite``
     - input
     - Metal4
     - 1391.52
     - 1391.52
     - 
   * - ``scan_en``
     - input
     - Metal4
     - 1413.12
     - 1413.12
     - 
   * - ``apb_prdata`` [31:0]
     - output
     - Metal4
     - 1422.72
     - 1506.72
     - 0, 26, 9, 1, 27, 23, 28, 8, 19, 7, 29, 17, 6, 5, 22, 15, 12, 13, 3, 16, 21, 11, 10, 30, 18, 31, 4, 25, 14, 20, 24, 2
   * - ``apb_pready``
     - output
     - Metal4
     - 1465.92
     - 1465.92
     - 
   * - ``apb_psel``
     - input
     - Metal4
     - 1482.72
     - 1482.72
     - 
   * - ``apb_pslverr``
     - output
     - Metal4
     - 1487.52
     - 1487.52
     - 
   * - ``pclk``
     - input
     - Metal4
     - 1489.92
     - 1489.92
     - 
   * - ``apb_penable``
     - input
     - Metal4
     - 1509.12
     - 1509.12
     - 

.. list-table:: South edge
   :header-rows: 1
   :widths: 22 8 10 10 10 40

   * - Pin
     - Dir
     - Layer
     - From
     - To
     - Bit order
   * - ``nbr_south_in`` [3:0]
     - input
     - Metal4
     - 1333.92
     - 1451.52
     - 0, 3, 2, 1
   * - ``nbr_south_out`` [3:0]
     - output
     - Metal4
     - 1444.32
     - 1456.32
     - 2, 3, 1, 0

Supply straps
~~~~~~~~~~~~~

Straps that run from the west to the east edge, in the final database of
run C9, commit 9b152c5. Centres are y in um.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First centre
     - Last centre
   * - VDD
     - TopMetal2
     - 63
     - 4.00
     - 60.00
     - 57.56
     - 3777.56
   * - VSS
     - TopMetal2
     - 64
     - 4.00
     - 60.00
     - 27.56
     - 3807.56

Shorter straps inside the block, which reach neither edge:

* VDD on TopMetal2 at y 858.00, x 5.28 to 1342.98
* VSS on TopMetal2 at y 1718.00, x 5.28 to 1380.78
* VDD on TopMetal2 at y 1726.00, x 5.28 to 1380.78
* VSS on TopMetal2 at y 2586.00, x 17.78 to 1380.78
