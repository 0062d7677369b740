.. Written by scripts/integration_tables.py from build/eco_1_2b/final.def (sha256 a28423aedcd7), layout eco12b_closed

.. list-table:: Pins on the west edge of layout ``eco12b_closed``, by y from the origin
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
     - 7.548
     - 19.788
     - 0.048
   * - ``pl_err``
     - input
     - M4
     - 19.836
     -
     -
   * - ``pl_keep[31:0]``
     - input
     - M4
     - 19.884
     - 21.372
     - 0.048
   * - ``pl_last``
     - input
     - M4
     - 21.420
     -
     -
   * - ``pl_ready``
     - output
     - M4
     - 21.468
     -
     -
   * - ``pl_valid``
     - input
     - M4
     - 21.516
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

.. list-table:: Pins on the north edge of layout ``eco12b_closed``, by x from the origin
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

.. list-table:: Pins on the east edge of layout ``eco12b_closed``, by y from the origin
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
     - 39.756
     - 51.996
     - 0.048
   * - ``dma_tkeep[31:0]``
     - output
     - M4
     - 52.044
     - 53.532
     - 0.048
   * - ``dma_tlast``
     - output
     - M4
     - 53.580
     -
     -
   * - ``dma_tready``
     - input
     - M4
     - 53.628
     -
     -
   * - ``dma_tuser[63:0]``
     - output
     - M4
     - 53.676
     - 56.700
     - 0.048
   * - ``dma_tvalid``
     - output
     - M4
     - 56.748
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

.. list-table:: Pins on the south edge of layout ``eco12b_closed``, by x from the origin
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
     - 72.252
     - 72.780
     - 0.048
   * - ``ahb_hrdata[31:0]``
     - output
     - M5
     - 72.828
     - 74.316
     - 0.048
   * - ``ahb_hready``
     - input
     - M5
     - 74.364
     -
     -
   * - ``ahb_hreadyout``
     - output
     - M5
     - 74.412
     -
     -
   * - ``ahb_hresp``
     - output
     - M5
     - 74.460
     -
     -
   * - ``ahb_hsel``
     - input
     - M5
     - 74.508
     -
     -
   * - ``ahb_hsize[2:0]``
     - input
     - M5
     - 74.556
     - 74.652
     - 0.048
   * - ``ahb_htrans[1:0]``
     - input
     - M5
     - 74.700
     - 74.748
     - 0.048
   * - ``ahb_hwdata[31:0]``
     - input
     - M5
     - 74.796
     - 76.284
     - 0.048
   * - ``ahb_hwrite``
     - input
     - M5
     - 76.332
     -
     -
   * - ``core_rst_n``
     - input
     - M5
     - 76.380
     -
     -
   * - ``fab_rst_n``
     - input
     - M5
     - 77.292
     -
     -
   * - ``fab_clk``
     - input
     - M5
     - 80.028
     -
     -
   * - ``core_clk``
     - input
     - M5
     - 84.828
     -
     -
   * - ``scan_en``
     - input
     - M5
     - 123.564
     -
     -
   * - ``scan_in[23:0]``
     - input
     - M5
     - 123.612
     - 125.820
     - 0.096
   * - ``scan_out[23:0]``
     - output
     - M5
     - 123.660
     - 125.868
     - 0.096
