Hold buffers at the scan inputs
===============================

Layout ``ground_strap_leaves`` (flow e34cc2c, RTL f530fc4) placed 10,082
hold buffers, 12.8% of its 78,847 standard cells. We traced each one to the
endpoint it delays: 8,408 sit on scan links (a flop's QN to the next flop's
SI, shift mode), 835 on flop data inputs, 687 on macro inputs and 152 on
other logic. This record covers the cause of the scan share and the changes
to the stitch and the hold repair, built on RTL f530fc4 as before.

Cause
-----

``make scan_links`` reads the worst early path into every scan input of the
routed layout (shift mode, FF corner, extracted wires) and sorts the links by
where their two clocks part. Medians per class, in ps, on
``ground_strap_leaves``:

.. list-table::
   :header-rows: 1

   * - Link
     - Links
     - Hold buffers
     - Skew
     - Skew (90%)
     - Clock to QN
     - Hold time
     - Slack without the buffers
   * - same clock driver
     - 5,268
     - 1
     - 0.3
     - 0.7
     - 41.4
     - 5.0
     - 27.5
   * - same clock gate, other buffer
     - 424
     - 13
     - 5.0
     - 6.6
     - 46.1
     - 5.6
     - 27.9
   * - ungated, other leaf buffer
     - 1,918
     - 384
     - 4.3
     - 14.4
     - 44.5
     - 5.6
     - 26.1
   * - other clock gate
     - 11,615
     - 7,984
     - 8.8
     - 18.6
     - 37.8
     - 6.2
     - 13.9
   * - from a scan port
     - 24
     - 26
     - 21.0
     - 22.9
     -
     - 7.2
     - -1.1

Skew is the capture clock less the launch clock after the reconvergence
credit. The SDC's 8 ps uncertainty applies to every link. A few links of the
same layout:

.. list-table::
   :header-rows: 1

   * - Launch, capture
     - Class
     - Skew
     - Clock to QN
     - Hold time
     - Buffers
     - Slack
   * - ``u_resume.c3_slot_rec_q[19]``, ``[20]``
     - same clock driver
     - 0.1
     - 38.7
     - 2.0
     - 0
     - 28.7
   * - ``u_dma_out.queue_entry[9][47]``, ``[13][49]``
     - other clock gate
     - 8.0
     - 38.6
     - 4.3
     - 0
     - 18.4
   * - ``u_rsp.pull_entry[3][95]``, ``[0][91]``
     - other clock gate
     - 10.3
     - 33.8
     - 6.7
     - 1
     - 23.8 (8.9 without)
   * - ``u_match.u_ptab.order_q[524]``, ``[545]``
     - ungated, other leaf buffer
     - 14.3
     - 40.2
     - 8.8
     - 1
     - 26.1 (9.2 without)

Between two flops on one clock buffer the clock-to-output time alone leaves
about 27 ps, well over the repair margins (15 ps before routing, 16 ps on the
routes). Across two clock gates the tree's coarse balancing of gated branches
adds about 9 ps of skew at the median, which leaves 13.9 ps, so about half of
these links needed a buffer. The stripe stitch took no notice of the gates.
Flops of one gate lie interleaved with those of others within a stripe about
10 um wide, so 11,615 of 19,249 links crossed two gates, and these links took 7,984 of the
8,408 scan buffers.

A second share came from the repair itself. Without ``-hold_missed_only``
the repair pads ends that already meet the margin. On the first layout below,
the routed repair found 61 ends under 16 ps and added 1,535 buffers, which
left the worst hold at 19.0 ps.

Fix
---

- The stitch (``flow/5_scan_stitch.tcl``) groups the flops of each domain by
  clock gate, and the ungated ones by 10.8 um square of the placement. Whole
  groups are dealt to the chains from west to east, and a group is split only
  where a chain is full (chains of 812 and 813 flops on ``core_clk``, 557 on
  ``fab_clk``, as before). A chain runs up through the groups of its west
  half and down through those of its east half, and steps to the nearest flop
  within a group. The end rule for synchroniser first stages is unchanged.
  Scan wire at placement grew from 38.9 mm to 51.3 mm.
- The three hold repairs run with ``-hold_missed_only``, and both margins
  come from measured gaps (``flow/settings.tcl``).

The routed margin is sign-off's floor of 10 ps plus the largest gap between
the router's extracted hold and sign-off's at the same end. We read it on
``ground_strap_leaves`` against ``signoff run --only slack`` (endpoints under
30 ps at sign-off, FF):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Ends
     - Median gap
     - 95%
     - Largest
   * - flop data input
     - 1,106
     - 0.75
     - 1.84
     - 3.06
   * - flop data input from a port
     - 425
     - 2.68
     - 4.95
     - 6.55
   * - scan input
     - 14,612
     - 0.52
     - 1.39
     - 3.24
   * - macro input
     - 110
     - 2.56
     - 3.67
     - 4.31

``routed_hold_margin`` is therefore 17 ps. Before routing, the margin adds
1.5 ps: from the global routes' estimate to the extracted routes, hold at the
scan inputs of ``gate_group_chains`` fell by 1.39 ps at the 95th percentile
(median +0.08 ps), so ``hold_margin`` is 18.5 ps. On ``measured_hold_margins``
the largest gap was 5.5 ps at a macro input, and sign-off kept 12.9 ps.

Results
-------

Sign-off ran ``--only slack,electrical`` on ``measured_hold_margins``::

    PASS  electrical   13 of 13 items passed, 540 s
    PASS  slack        36 of 36 items passed, 545 s
    figures: period_ns=1.111 setup_slack_ns=0.046124 hold_slack_ns=0.012892

The worst hold end is ``u_match.u_ptab.u_pt_way1.u_mem/wd_in[8]`` from
``u_match.fi_data_q[8]`` (+12.9 ps), and the worst setup end is
``u_stage.u_ps_0.u_mem/ren_in`` from ``dma_tready`` (+46.1 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ground_strap_leaves``
     - ``gate_group_chains``
     - ``measured_hold_margins``
   * - flow commit
     - e34cc2c
     - 3da01ac
     - 3cb0acf
   * - logic from synthesis
     - 38,079
     - 38,435
     - 38,435
   * - registers from synthesis
     - 19,249
     - 19,249
     - 19,249
   * - logic rebuilt by setup repair
     - 2,549
     - 2,015
     - 2,015
   * - clock gates
     - 865
     - 865
     - 865
   * - clock buffers
     - 1,577
     - 1,709
     - 1,709
   * - repair buffers (setup, slew, ports)
     - 5,588
     - 5,721
     - 5,719
   * - port buffers
     - 858
     - 858
     - 858
   * - hold buffers
     - 10,082
     - 4,206
     - 2,490
   * - of these on scan inputs
     - 8,408
     - 1,489
     - 799
   * - on flop data inputs
     - 835
     - 1,822
     - 979
   * - on macro inputs
     - 687
     - 664
     - 599
   * - standard cells in all
     - 78,847
     - 73,058
     - 71,340
   * - cell area (um2)
     - 12,840.2
     - 12,479.2
     - 12,381.6
   * - router setup / hold (ps)
     - +54.7 / +16.9
     - +47.6 / +19.0
     - +45.5 / +17.1
   * - sign-off setup / hold at FF (ps)
     - +61.5 / +14.5
     - not run
     - +46.1 / +12.9

On ``measured_hold_margins``, 498 of the 799 scan buffers sit on 490 of the
951 links between two clock gates, where one group ends and the next begins.
``make checks``, ``make placed_checks`` (chains balanced, no chain ends on a
synchroniser's first stage) and ``make netsim`` (24 of 24 chains shift) pass
on this layout. The faults ``scan_unbalanced`` and ``scan_sync_end``, built
by hand on its placed DEF, fail ``scripts/check_floorplan.py`` as they
should.

Failed attempts
---------------

- Rows inside a group (``gate_group_rows``): the first version sorted each
  group's flops by row. The scan wire grew to 97.7 mm, and with the extra
  load on the QN nets setup at global route was +14.7 ps, against +35.0 ps
  with the nearest-flop order that replaced it.
- Order behind the tree (``post_tree_order``): the tree stage restitched
  each chain by clock buffer and put the latest clocked group first within
  each window of four. Hold buffers fell to 2,280 (564 on scan inputs), but
  the router's setup fell to +16.0 ps on a ``u_resume`` path, because the
  new links loaded QN nets after placement. It was not kept.

Not checked
-----------

- The whole sign-off, and ``faults``, ``drc`` and ``lvs`` on the new
  layouts. ``--only ir`` passed on ``measured_hold_margins`` with VDD 1.76%
  (12.3 mV at ``clkbuf_macro_10``) and VSS 1.34%, against 1.36% and 1.32%
  on ``ground_strap_leaves``. We did not look into the rise on VDD, which
  leaves 0.24% of the limit.
- Hold buffers on flop data inputs rose from 835 to 979. The rise is on
  ``u_regs.counter`` into ``u_regs.snapshot_hold`` (533 buffers on these
  paths, against 277), whose clocks the rebuilt tree puts 24.5 ps apart at
  the median (15.0 ps before). We left the tree as it is.
- Setup at sign-off fell from +61.5 ps to +46.1 ps on a port path into the
  staging macros. It is still met.
