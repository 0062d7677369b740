.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 47e4c67a8b13), layout layout_2_0

.. list-table:: Pins on the west edge of layout ``layout_2_0``, by y from the origin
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
     - 8.268
     - 20.508
     - 0.048
   * - ``pl_err``
     - input
     - M4
     - 20.556
     -
     -
   * - ``pl_keep[31:0]``
     - input
     - M4
     - 20.604
     - 22.092
     - 0.048
   * - ``pl_last``
     - input
     - M4
     - 22.140
     -
     -
   * - ``pl_ready``
     - output
     - M4
     - 22.188
     -
     -
   * - ``pl_valid``
     - input
     - M4
     - 22.236
     -
     -
   * - ``hdr_data[255:0]``
     - input
     - M4
     - 42.780
     - 55.020
     - 0.048
   * - ``hdr_dec_drop``
     - output
     - M4
     - 55.068
     -
     -
   * - ``hdr_dec_valid``
     - output
     - M4
     - 55.116
     -
     -
   * - ``hdr_ready``
     - output
     - M4
     - 55.164
     -
     -
   * - ``hdr_valid``
     - input
     - M4
     - 55.212
     -
     -

.. list-table:: Pins on the north edge of layout ``layout_2_0``, by x from the origin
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

.. list-table:: Pins on the east edge of layout ``layout_2_0``, by y from the origin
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
     - 40.044
     - 52.284
     - 0.048
   * - ``dma_tkeep[31:0]``
     - output
     - M4
     - 52.332
     - 53.820
     - 0.048
   * - ``dma_tlast``
     - output
     - M4
     - 53.868
     -
     -
   * - ``dma_tready``
     - input
     - M4
     - 53.916
     -
     -
   * - ``dma_tuser[63:0]``
     - output
     - M4
     - 53.964
     - 56.988
     - 0.048
   * - ``dma_tvalid``
     - output
     - M4
     - 57.036
     -
     -
   * - ``rsp_data[127:0]``
     - output
     - M4
     - 88.188
     - 94.284
     - 0.048
   * - ``rsp_ready``
     - input
     - M4
     - 94.332
     -
     -
   * - ``rsp_valid``
     - output
     - M4
     - 94.380
     -
     -

.. list-table:: Pins on the south edge of layout ``layout_2_0``, by x from the origin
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
     - 72.444
     - 72.972
     - 0.048
   * - ``ahb_hrdata[31:0]``
     - output
     - M5
     - 73.020
     - 74.508
     - 0.048
   * - ``ahb_hready``
     - input
     - M5
     - 74.556
     -
     -
   * - ``ahb_hreadyout``
     - output
     - M5
     - 74.604
     -
     -
   * - ``ahb_hresp``
     - output
     - M5
     - 74.652
     -
     -
   * - ``ahb_hsel``
     - input
     - M5
     - 74.700
     -
     -
   * - ``ahb_hsize[2:0]``
     - input
     - M5
     - 74.748
     - 74.844
     - 0.048
   * - ``ahb_htrans[1:0]``
     - input
     - M5
     - 74.892
     - 74.940
     - 0.048
   * - ``ahb_hwdata[31:0]``
     - input
     - M5
     - 74.988
     - 76.476
     - 0.048
   * - ``ahb_hwrite``
     - input
     - M5
     - 76.524
     -
     -
   * - ``fab_rst_n``
     - input
     - M5
     - 78.972
     -
     -
   * - ``core_rst_n``
     - input
     - M5
     - 79.020
     -
     -
   * - ``fab_clk``
     - input
     - M5
     - 80.268
     -
     -
   * - ``core_clk``
     - input
     - M5
     - 85.068
     -
     -
   * - ``scan_en``
     - input
     - M5
     - 128.508
     -
     -
   * - ``scan_in[23:0]``
     - input
     - M5
     - 128.556
     - 130.764
     - 0.096
   * - ``scan_out[23:0]``
     - output
     - M5
     - 128.604
     - 130.812
     - 0.096
