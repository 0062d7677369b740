.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 cead33ab368d), layout fifth_signoff

.. list-table:: Pins on the west edge of layout ``fifth_signoff``, by y from the origin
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
     - 7.596
     - 19.836
     - 0.048
   * - ``pl_err``
     - input
     - M4
     - 19.884
     -
     -
   * - ``pl_keep[31:0]``
     - input
     - M4
     - 19.932
     - 21.420
     - 0.048
   * - ``pl_last``
     - input
     - M4
     - 21.468
     -
     -
   * - ``pl_ready``
     - output
     - M4
     - 21.516
     -
     -
   * - ``pl_valid``
     - input
     - M4
     - 21.564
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

.. list-table:: Pins on the north edge of layout ``fifth_signoff``, by x from the origin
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
     - 96.396
     - 102.492
     - 0.048
   * - ``post_ready``
     - output
     - M5
     - 102.540
     -
     -
   * - ``post_valid``
     - input
     - M5
     - 102.588
     -
     -

.. list-table:: Pins on the east edge of layout ``fifth_signoff``, by y from the origin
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
     - 39.804
     - 52.044
     - 0.048
   * - ``dma_tkeep[31:0]``
     - output
     - M4
     - 52.092
     - 53.580
     - 0.048
   * - ``dma_tlast``
     - output
     - M4
     - 53.628
     -
     -
   * - ``dma_tready``
     - input
     - M4
     - 53.676
     -
     -
   * - ``dma_tuser[63:0]``
     - output
     - M4
     - 53.724
     - 56.748
     - 0.048
   * - ``dma_tvalid``
     - output
     - M4
     - 56.796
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

.. list-table:: Pins on the south edge of layout ``fifth_signoff``, by x from the origin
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
   * - ``core_rst_n``
     - input
     - M5
     - 76.572
     -
     -
   * - ``fab_rst_n``
     - input
     - M5
     - 77.868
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
     - 124.332
     -
     -
   * - ``scan_in[23:0]``
     - input
     - M5
     - 124.380
     - 126.588
     - 0.096
   * - ``scan_out[23:0]``
     - output
     - M5
     - 124.428
     - 126.636
     - 0.096
