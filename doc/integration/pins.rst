.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 abbca85714f3), layout layout_2_3

.. list-table:: Pins on the west edge of layout ``layout_2_3``, by y from the origin
   :header-rows: 1
   :widths: 30 12 10 16 16 16

   * - Port
     - Direction
     - Layer
     - First bit (um)
     - Last bit (um)
     - Pitch (um)
   * - ``pl_data[255:0]``
     - input
     - M4
     - 8.172
     - 20.412
     - 0.048
   * - ``pl_err``
     - input
     - M4
     - 20.460
     -
     -
   * - ``pl_keep[31:0]``
     - input
     - M4
     - 20.508
     - 21.996
     - 0.048
   * - ``pl_last``
     - input
     - M4
     - 22.044
     -
     -
   * - ``pl_ready``
     - output
     - M4
     - 22.092
     -
     -
   * - ``pl_valid``
     - input
     - M4
     - 22.140
     -
     -
   * - ``hdr_data[255:0]``
     - input
     - M4
     - 40.620
     - 52.860
     - 0.048
   * - ``hdr_dec_drop``
     - output
     - M4
     - 52.908
     -
     -
   * - ``hdr_dec_valid``
     - output
     - M4
     - 52.956
     -
     -
   * - ``hdr_ready``
     - output
     - M4
     - 53.004
     -
     -
   * - ``hdr_valid``
     - input
     - M4
     - 53.052
     -
     -

.. list-table:: Pins on the north edge of layout ``layout_2_3``, by x from the origin
   :header-rows: 1
   :widths: 30 12 10 16 16 16

   * - Port
     - Direction
     - Layer
     - First bit (um)
     - Last bit (um)
     - Pitch (um)
   * - ``post_data[127:0]``
     - input
     - M5
     - 95.964
     - 102.060
     - 0.048
   * - ``post_ready``
     - output
     - M5
     - 102.108
     -
     -
   * - ``post_valid``
     - input
     - M5
     - 102.156
     -
     -

.. list-table:: Pins on the east edge of layout ``layout_2_3``, by y from the origin
   :header-rows: 1
   :widths: 30 12 10 16 16 16

   * - Port
     - Direction
     - Layer
     - First bit (um)
     - Last bit (um)
     - Pitch (um)
   * - ``dma_tdata[255:0]``
     - output
     - M4
     - 39.228
     - 51.468
     - 0.048
   * - ``dma_tkeep[31:0]``
     - output
     - M4
     - 51.516
     - 53.004
     - 0.048
   * - ``dma_tlast``
     - output
     - M4
     - 53.052
     -
     -
   * - ``dma_tready``
     - input
     - M4
     - 53.100
     -
     -
   * - ``dma_tuser[63:0]``
     - output
     - M4
     - 53.148
     - 56.172
     - 0.048
   * - ``dma_tvalid``
     - output
     - M4
     - 56.220
     -
     -
   * - ``rsp_data[127:0]``
     - output
     - M4
     - 86.604
     - 92.700
     - 0.048
   * - ``rsp_ready``
     - input
     - M4
     - 92.748
     -
     -
   * - ``rsp_valid``
     - output
     - M4
     - 92.796
     -
     -

.. list-table:: Pins on the south edge of layout ``layout_2_3``, by x from the origin
   :header-rows: 1
   :widths: 30 12 10 16 16 16

   * - Port
     - Direction
     - Layer
     - First bit (um)
     - Last bit (um)
     - Pitch (um)
   * - ``ahb_haddr[11:0]``
     - input
     - M5
     - 77.724
     - 78.252
     - 0.048
   * - ``ahb_hrdata[31:0]``
     - output
     - M5
     - 78.300
     - 79.788
     - 0.048
   * - ``ahb_hready``
     - input
     - M5
     - 79.836
     -
     -
   * - ``ahb_hreadyout``
     - output
     - M5
     - 79.884
     -
     -
   * - ``ahb_hresp``
     - output
     - M5
     - 79.932
     -
     -
   * - ``ahb_hsel``
     - input
     - M5
     - 79.980
     -
     -
   * - ``ahb_hsize[2:0]``
     - input
     - M5
     - 80.028
     - 80.124
     - 0.048
   * - ``ahb_htrans[1:0]``
     - input
     - M5
     - 80.172
     - 80.220
     - 0.048
   * - ``ahb_hwdata[31:0]``
     - input
     - M5
     - 80.268
     - 81.756
     - 0.048
   * - ``ahb_hwrite``
     - input
     - M5
     - 81.804
     -
     -
   * - ``fab_rst_n``
     - input
     - M5
     - 84.780
     -
     -
   * - ``core_rst_n``
     - input
     - M5
     - 84.828
     -
     -
   * - ``fab_clk``
     - input
     - M5
     - 86.076
     -
     -
   * - ``core_clk``
     - input
     - M5
     - 90.876
     -
     -
   * - ``scan_en``
     - input
     - M5
     - 120.972
     -
     -
   * - ``scan_in[23:0]``
     - input
     - M5
     - 121.020
     - 123.228
     - 0.096
   * - ``scan_out[23:0]``
     - output
     - M5
     - 121.068
     - 123.276
     - 0.096
