.. Written by scripts/lef_pins.py from napoli_dsc.lef; edit that LEF, not this file.

.. list-table:: Outline of ``napoli_dsc``
   :header-rows: 1

   * - item
     - value
   * - width
     - 4,514.40 um
   * - height
     - 2,785.86 um
   * - origin
     - lower left corner, (0, 0)

.. list-table:: Signal pins, by edge from the south or west end
   :header-rows: 1

   * - pin
     - direction
     - edge
     - layer
     - centre along the edge (um)
   * - ``scan_in[15:12]``
     - input
     - west
     - Metal3
     - 382.62 to 387.66
   * - ``scan_out[15:12]``
     - output
     - west
     - Metal3
     - 389.34 to 394.38
   * - ``scan_in[11:8]``
     - input
     - west
     - Metal3
     - 1,051.68 to 1,056.72
   * - ``scan_out[11:8]``
     - output
     - west
     - Metal3
     - 1,058.40 to 1,063.44
   * - ``jtag_tck``
     - input
     - west
     - Metal3
     - 1,316.70
   * - ``jtag_trst_n``
     - input
     - west
     - Metal3
     - 1,318.38
   * - ``jtag_tms``
     - input
     - west
     - Metal3
     - 1,320.06
   * - ``jtag_tdi``
     - input
     - west
     - Metal3
     - 1,321.74
   * - ``jtag_tdo``
     - output
     - west
     - Metal3
     - 1,323.42
   * - ``test_mode``
     - input
     - west
     - Metal3
     - 1,325.10
   * - ``test_scan_en``
     - input
     - west
     - Metal3
     - 1,326.78
   * - ``scan_in[21:16]``
     - input
     - west
     - Metal3
     - 1,328.46 to 1,336.86
   * - ``scan_out[21:16]``
     - output
     - west
     - Metal3
     - 1,338.54 to 1,346.94
   * - ``clk_link``
     - input
     - west
     - Metal3
     - 1,348.62
   * - ``link_rst_n``
     - input
     - west
     - Metal3
     - 1,350.30
   * - ``link_valid``
     - input
     - west
     - Metal3
     - 1,351.98
   * - ``link_ready``
     - output
     - west
     - Metal3
     - 1,353.66
   * - ``link_last``
     - input
     - west
     - Metal3
     - 1,355.34
   * - ``link_data[63:0]``
     - input
     - west
     - Metal3
     - 1,357.02 to 1,462.86
   * - ``clk_core``
     - input
     - west
     - Metal3
     - 1,464.54
   * - ``core_rst_n``
     - input
     - west
     - Metal3
     - 1,466.22
   * - ``irq_stream_error``
     - output
     - west
     - Metal3
     - 1,467.90
   * - ``scan_in[7:4]``
     - input
     - west
     - Metal3
     - 1,720.74 to 1,725.78
   * - ``scan_out[7:4]``
     - output
     - west
     - Metal3
     - 1,727.46 to 1,732.50
   * - ``scan_in[3:0]``
     - input
     - west
     - Metal3
     - 2,389.80 to 2,394.84
   * - ``scan_out[3:0]``
     - output
     - west
     - Metal3
     - 2,396.52 to 2,401.56
   * - ``pix_frame_start[3]``
     - output
     - east
     - Metal3
     - 361.62
   * - ``pix_line_start[3]``
     - output
     - east
     - Metal3
     - 363.30
   * - ``pix_valid[3]``
     - output
     - east
     - Metal3
     - 364.98
   * - ``pix_data[119:90]``
     - output
     - east
     - Metal3
     - 366.66 to 415.38
   * - ``pix_frame_start[2]``
     - output
     - east
     - Metal3
     - 1,030.68
   * - ``pix_line_start[2]``
     - output
     - east
     - Metal3
     - 1,032.36
   * - ``pix_valid[2]``
     - output
     - east
     - Metal3
     - 1,034.04
   * - ``pix_data[89:60]``
     - output
     - east
     - Metal3
     - 1,035.72 to 1,084.44
   * - ``pix_frame_start[1]``
     - output
     - east
     - Metal3
     - 1,699.74
   * - ``pix_line_start[1]``
     - output
     - east
     - Metal3
     - 1,701.42
   * - ``pix_valid[1]``
     - output
     - east
     - Metal3
     - 1,703.10
   * - ``pix_data[59:30]``
     - output
     - east
     - Metal3
     - 1,704.78 to 1,753.50
   * - ``pix_frame_start[0]``
     - output
     - east
     - Metal3
     - 2,368.80
   * - ``pix_line_start[0]``
     - output
     - east
     - Metal3
     - 2,370.48
   * - ``pix_valid[0]``
     - output
     - east
     - Metal3
     - 2,372.16
   * - ``pix_data[29:0]``
     - output
     - east
     - Metal3
     - 2,373.84 to 2,422.56

.. list-table:: Supply taps
   :header-rows: 1

   * - pin
     - use
     - layer
     - edge
     - centre across the edge (um)
     - centres along the edge (um)
     - size (um)
   * - ``VDD``
     - power
     - TopMetal2
     - north
     - y = 2,776.06
     - x = 479.47, 1,368.33, 2,257.20, 3,146.06, 4,034.92
     - 14.00 x 14.00
   * - ``VDD``
     - power
     - TopMetal2
     - south
     - y = 9.80
     - x = 479.47, 1,368.33, 2,257.20, 3,146.06, 4,034.92
     - 14.00 x 14.00
   * - ``VSS``
     - ground
     - TopMetal2
     - north
     - y = 2,759.06
     - x = 479.47, 1,368.33, 2,257.20, 3,146.06, 4,034.92
     - 14.00 x 14.00
   * - ``VSS``
     - ground
     - TopMetal2
     - south
     - y = 26.80
     - x = 479.47, 1,368.33, 2,257.20, 3,146.06, 4,034.92
     - 14.00 x 14.00
