Microarchitecture and unit interfaces
=====================================

The RTL keeps one module per unit. The match complex (header ingress, posted
ingress, match pipeline, posted table, unexpected store, resume state) hands
decisions, responses and events to the datapath units (staging, DMA out,
response generator, registers). This note fixes the signals between them.
Every signal below is on ``core_clk`` unless it says otherwise; ``rst`` is the
synchronised core reset, active high and synchronous.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Holds
   * - ``tme``
     - ``tme``
     - top; reset synchronisers ``u_sync_core_rst``, ``u_sync_fab_rst`` and
       the cross-domain reset synchronisers
   * - ``u_hdr_in``
     - ``tme_hdr_in``
     - header skid buffer, decode, hash, class
   * - ``u_post_in``
     - ``tme_post_in``
     - posted skid buffer, decode, hash, fullness, posted overflow queue
   * - ``u_match``
     - ``tme_match``
     - both lanes, forwarding, inserts, write buffer control; contains
       ``u_ptab`` (``tme_ptab``: ``u_pt_way0`` ..) and ``u_uxs``
       (``tme_uxs``: ``u_ux_way0``, ``u_ux_way1``)
   * - ``u_resume``
     - ``tme_resume``
     - message states, in-flight records, ``u_rs_lo``, ``u_rs_hi``
   * - ``u_stage``
     - ``tme_stage``
     - staging ring ``u_ps_0`` .. ``u_ps_3``, range queue, chunk commit
   * - ``u_dma_out``
     - ``tme_dma_out``
     - command queue, address generation, output register
   * - ``u_rsp``
     - ``tme_rsp``
     - ACK, restart and pull queues, arbiter, output register
   * - ``u_regs``
     - ``tme_regs``
     - AHB-Lite slave (``fab_clk``), configuration and snapshot handshakes,
       counters

Library modules
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Behaviour
   * - ``tme_sram_sp256x128``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``,
       ``rdata[127:0]``
     - wraps ``fakeram_256x128`` (instance ``u_mem``). A read (``ce`` = 1,
       ``we`` = 0) gives ``rdata`` after the edge; ``rdata`` holds otherwise.
       A write replaces the word. Contents power up unknown.
   * - ``tme_sram_rf128x64``
     - ``clk``, ``rd_en``, ``rd_addr[6:0]``, ``rd_data[63:0]``, ``wr_en``,
       ``wr_addr[6:0]``, ``wr_data[63:0]``
     - wraps ``fakeregfile_128x64`` (instance ``u_mem``), both clocks on
       ``clk``, full write mask. A read in the cycle of a write to the same
       address returns the old word. ``rd_data`` holds when ``rd_en`` is 0.
   * - ``tme_icg``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - the kit's ``ICGx1_ASAP7_75t_R``; ``test_enable`` is ``scan_en``
   * - ``tme_sync``
     - parameter ``WIDTH``; ``clk``, ``rst``, ``d``, ``q``
     - two-flop synchroniser (``stage1_q``, ``stage2_q``), reset to 0
   * - ``tme_reset_sync``
     - ``clk``, ``rst_n_async``, ``rst``
     - two flops (``stage1_q``, ``stage2_q``) sample the raw reset as data;
       ``rst`` = NOT ``stage2_q``. Assertion and release both take effect two
       cycles after the pin moves; the scan flops of the kit have no
       asynchronous reset.

Match complex to staging
------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``dec_valid``
     - match to stage
     - one per accepted header, in order, in the cycle of ``hdr_dec_valid``
   * - ``dec_drop``
     - match to stage
     - 1 drop, 0 forward
   * - ``dec_addr[63:0]``
     - match to stage
     - forward: host address of the packet's first byte
   * - ``dec_len[12:0]``
     - match to stage
     - the header's ``len`` (for the good-end check)
   * - ``dec_id[3:0]``
     - match to stage
     - forward: the in-flight entry of the packet
   * - ``end_valid``
     - stage to resume
     - a forwarded packet's payload has ended, in forward order
   * - ``end_id[3:0]``
     - stage to resume
     - its in-flight entry
   * - ``end_good``
     - stage to resume
     - 1 when it ended well (REQ-PL-02)
   * - ``hdr_hold``
     - stage to header ingress
     - registered; 1 when the range queue has room for no more than the
       headers that may already be in the pipeline (6)

Match complex to response generator
-----------------------------------

Each request is a valid/ready pair; a low ready stalls its producer.

.. list-table::
   :header-rows: 1

   * - Request
     - Fields
   * - ACK from completions (``ackc_*``)
     - ``src[15:0]``, ``msg[6:0]``, ``gen[3:0]``, ``psn[7:0]``,
       ``count[20:0]``
   * - ACK again from decisions (``ackd_*``)
     - the same fields
   * - restart (``rst_*``)
     - ``retry`` (0 RESTART-WAIT, 1 RESTART-RETRY), ``src``, ``msg``, ``gen``
   * - pull (``pull_*``)
     - ``src``, ``msg``, ``gen``, ``mlen[20:0]``, ``tag[63:0]``

A completion ACK and a repeated ACK in the same cycle leave in that order.

Configuration and events
------------------------

``cfg_enable`` and ``cfg_hash_seed[7:0]`` come from ``u_regs`` on
``core_clk``. Each event is a one-cycle pulse of ``core_clk``, counted by
``u_regs``:

.. list-table::
   :header-rows: 1

   * - Index
     - Counter
     - Source
   * - 0
     - ``HDR_ACCEPTED``
     - header ingress
   * - 1
     - ``HDR_FORWARDED``
     - match
   * - 2
     - ``HDR_DROPPED``
     - match
   * - 3
     - ``DUPLICATES``
     - match (drops that are acknowledged again)
   * - 4
     - ``OUTSIDE_WINDOW``
     - match
   * - 5
     - ``LATE_ORIGINALS``
     - match (REQ-RS-04, REQ-RS-06)
   * - 6
     - ``OUT_OF_STATE``
     - match (REQ-RS-02, REQ-RS-07)
   * - 7
     - ``PROTOCOL_ERRORS``
     - match (REQ-HI-04)
   * - 8
     - ``UX_STORED``
     - match
   * - 9
     - ``RETRY_REFUSED``
     - match (REQ-MT-04)
   * - 10
     - ``POSTS_ACCEPTED``
     - posted ingress
   * - 11
     - ``POSTS_QUEUED``
     - posted ingress (entered the overflow queue)
   * - 12
     - ``PULLS``
     - match
   * - 13
     - ``BAD_ENDS``
     - stage (forwarded packets that ended badly)
   * - 14
     - ``ACKS_SENT``
     - response generator
   * - 15
     - ``DMA_BEATS``
     - DMA out
