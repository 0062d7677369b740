.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 d35e93a7f260), layout layout_2_0d

.. list-table:: Pins on the west edge of layout ``layout_2_0d``, by y from the origin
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
     - 7.692
     - 19.932
     - 0.048
   * - ``pl_err``
     - input
     - M4
     - 19.980
     -
     -
   * - ``pl_keep[31:0]``
     - input
     - M4
     - 20.028
     - 21.516
     - 0.048
   * - ``pl_last``
     - input
     - M4
     - 21.564
     -
     -
   * - ``pl_ready``
     - output
     - M4
     - 21.612
     -
     -
   * - ``pl_valid``
     - input
     - M4
     - 21.660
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

.. list-table:: Pins on the north edge of layout ``layout_2_0d``, by x from the origin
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
     - 96.252
     - 102.348
     - 0.048
   * - ``post_ready``
     - output
     - M5
     - 102.396
     -
     -
   * - ``post_valid``
     - input
     - M5
     - 102.444
     -
     -

.. list-table:: Pins on the east edge of layout ``layout_2_0d``, by y from the origin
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
     - 40.092
     - 52.332
     - 0.048
   * - ``dma_tkeep[31:0]``
     - output
     - M4
     - 52.380
     - 53.868
     - 0.048
   * - ``dma_tlast``
     - output
     - M4
     - 53.916
     -
     -
   * - ``dma_tready``
     - input
     - M4
     - 53.964
     -
     -
   * - ``dma_tuser[63:0]``
     - output
     - M4
     - 54.012
     - 57.036
     - 0.048
   * - ``dma_tvalid``
     - output
     - M4
     - 57.084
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

.. list-table:: Pins on the south edge of layout ``layout_2_0d``, by x from the origin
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
     - 73.836
     - 74.364
     - 0.048
   * - ``ahb_hrdata[31:0]``
     - output
     - M5
     - 74.412
     - 75.900
     - 0.048
   * - ``ahb_hready``
     - input
     - M5
     - 75.948
     -
     -
   * - ``ahb_hreadyout``
     - output
     - M5
     - 75.996
     -
     -
   * - ``ahb_hresp``
     - output
     - M5
     - 76.044
     -
     -
   * - ``ahb_hsel``
     - input
     - M5
     - 76.092
     -
     -
   * - ``ahb_hsize[2:0]``
     - input
     - M5
     - 76.140
     - 76.236
     - 0.048
   * - ``ahb_htrans[1:0]``
     - input
     - M5
     - 76.284
     - 76.332
     - 0.048
   * - ``ahb_hwdata[31:0]``
     - input
     - M5
     - 76.380
     - 77.868
     - 0.048
   * - ``ahb_hwrite``
     - input
     - M5
     - 77.916
     -
     -
   * - ``fab_rst_n``
     - input
     - M5
     - 80.460
     -
     -
   * - ``core_rst_n``
     - input
     - M5
     - 80.508
     -
     -
   * - ``fab_clk``
     - input
     - M5
     - 81.756
     -
     -
   * - ``core_clk``
     - input
     - M5
     - 86.556
     -
     -
   * - ``scan_en``
     - input
     - M5
     - 129.132
     -
     -
   * - ``scan_in[23:0]``
     - input
     - M5
     - 129.180
     - 131.388
     - 0.096
   * - ``scan_out[23:0]``
     - output
     - M5
     - 129.228
     - 131.436
     - 0.096
