Design review
=============

The plan of record was reviewed against the requirements before design work,
by working concrete cases through it. Each row gives the failing case, its
severity, the change made and the test or run that covers it. The result
column names the run that gave it; ``open`` means the covering run has not
passed yet. Test identifiers are those of ``doc/verification.rst``.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-01
     - Only the invalidation was forwarded. A posted receive inserting in
       bucket b in C4 and a header with the same key reading b in C2 missed
       each other; two posts with one key chose the same way; two misses
       took the same unexpected way; two posts pulled one stored header.
     - high
     - Every C4 update of both tables is forwarded to C2 and C3 of both
       lanes; an in-flight key equal to a following one enters its select as
       the youngest candidate.
     - TC-MT-02, TC-MT-08
     - pass (``fourth_signoff``; first in ``second_signoff``)
   * - DR-02
     - A drop rewound the staging write pointer to the commit pointer and
       threw away a later forwarded packet's beats under DMA back-pressure.
     - high
     - Packet ranges paired in order with decisions; a drop frees only its
       own range; 16 DMA commands.
     - TC-ST-01, TC-ST-02
     - pass (``fourth_signoff``; first in ``second_signoff``)
   * - DR-03
     - A header miss wrote the single-port unexpected macro in C4 while a
       posted receive read it in C2.
     - high
     - Two-entry write buffer, written in a cycle whose post lane reads
       nothing; posts compare with the buffered entries.
     - TC-MT-03
     - pass (``fourth_signoff``; first in ``second_signoff``)
   * - DR-04
     - A posted receive that hits a stored header took a header slot:
       0.75 headers a cycle with such a post every fourth cycle.
     - medium
     - Post lane beside the header lane; only inserts take a header slot.
     - TC-WL-03 (``headers_per_cycle``)
     - pass (``fourth_signoff``; first in ``second_signoff``)
   * - DR-05
     - A post to a full bucket could not be held past the port, and stalling
       ``post_ready`` blocked posts of other buckets into a deadlock.
     - high
     - Fullness decided before entry; overflow queue in posting order; other
       buckets pass.
     - TC-OV-01, TC-OV-02
     - pass (``fourth_signoff``; first in ``second_signoff``)
   * - DR-06
     - Bitmap, bytes placed and ACK written at the decision: an errored 4 KB
       packet was acknowledged with 2 KB missing.
     - high
     - Bitmap, bytes and ACK only after a good end; packets in flight in
       flops.
     - TC-ST-03, TC-ST-04
     - pass (``fourth_signoff``; first in ``second_signoff``)
   * - DR-07
     - ``fab_rst_n`` alone tore a configuration word; ``core_rst_n`` alone
       stalled the fabric.
     - high
     - Cross-synchronised resets; handshakes return to idle; held data loads
       at request start; ERROR response during core reset.
     - TC-RG-03, TC-RG-04, TC-RG-07
     - pass (``fourth_signoff``; first in ``second_signoff``)
   * - DR-08
     - Resume records in macros without reset: a continuation after a core
       reset wrote into a reclaimed buffer.
     - high
     - Message state in flops with reset; an idle message ignores the macro.
     - TC-RG-06, TC-RD-02
     - pass (``fourth_signoff``; first in ``second_signoff``)
   * - DR-09
     - Staging macros under the posted row left 7.4 um for the select logic
       and blocked M4.
     - high
     - Staging and resume macros in an east column; southern strip holds
       logic only.
     - floorplan and placement (``make place``), detailed route
     - pass: macros in the east column, 0 global-route overflow, 0 router markers (``runs/2026-12-20_pin_channels.rst``)
   * - DR-10
     - With every third M7 track reserved, M7 supply straps carried sideways
       current through minimum-width wire.
     - medium
     - M6 straps under the top's M8 straps; M7 only as landings; IR fed at
       the landings.
     - sign-off ``ir`` fed at the landings; ``scripts/check_m7_tracks.py``
     - M7 check passes; IR 4.1% and 6.1% in the first whole sign-off (``runs/2026-12-20_first_signoff.rst``); 1.08% and 1.97% in ``second_signoff``, after register-file straps and denser landings; 1.20% and 1.24% in ``fourth_signoff``
   * - DR-11
     - The outline was sized before scan: a 52% start became 58%.
     - medium
     - Utilization counts the scan-mapped netlist.
     - floorplan report, ``scripts/check_utilization.py``
     - pass: 52.0% scan-mapped at the floorplan, density with padding reported beside it
   * - DR-12
     - No port gave the parser the decision.
     - high
     - ``hdr_dec_valid`` and ``hdr_dec_drop``; ``decision_cycles`` at the
       ports.
     - every bench run
     - pass (``fourth_signoff``; first in ``second_signoff``): ``decision_cycles`` 4 uncontended

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - SR-1
     - A posted receive misses the unexpected store in the same cycle in
       which a header with its key misses the posted table. The header is
       stored, the insert follows it, and the two never meet.
     - high
     - From the receive's lookup until its insert is final, every stored
       header key is compared with it; on a match the insert is cancelled
       and the lookup repeated (REQ-MT-08).
     - TC-MT-05
     - pass (``fourth_signoff``; first in ``second_signoff``)
   * - SR-2
     - No state ended a message. A retransmission after a lost ACK either
       matched a second receive or was dropped with no ACK, and the message
       number could not be reused.
     - high
     - Done state that acknowledges duplicates again; a generation in the
       header and the message state; only a first packet of a new generation
       is matched (REQ-RS-01, REQ-RS-05).
     - TC-RS-01, TC-RS-07, TC-RS-08
     - pass (``fourth_signoff``; first in ``second_signoff``)
   * - SR-3
     - Completions read-modify-wrote ``u_rs_lo`` with no read port of their
       own, so two completions lost a bit, and a duplicate racing its
       completion was placed twice.
     - high
     - The low record of a message with packets in flight is held in flops,
       updated by completions and checked in C3, and written back when its
       last packet ends.
     - TC-RS-04, TC-RS-09, TC-BP-04
     - pass: TC-RS-04, TC-RS-09 and TC-BP-04 (``third_signoff``, ``fourth_signoff``)
   * - SR-4
     - A message refused by a full unexpected bucket had no state: either the
       retry was dropped as a late original or late originals were placed.
     - high
     - Retry state with the refused generation; only a first packet of a new
       generation is matched; older packets are dropped (REQ-MT-04,
       REQ-RS-06).
     - TC-OV-04
     - pass (``fourth_signoff``; first in ``second_signoff``)
   * - SR-5
     - A receive waiting in the overflow queue never met a header that
       arrived while it waited, and the connection hung.
     - high
     - A header stored in a bucket with waiting receives makes them repeat
       their unexpected lookup in posting order (REQ-MT-06).
     - TC-OV-03, TC-OV-06
     - pass (``fourth_signoff``; first in ``second_signoff``)
   * - SR-6
     - Eager packets of a message being pulled were placed, and the pulled
       copies were then dropped as duplicates.
     - medium
     - In pulling, only pulled-data packets are placed; eager ones are late
       originals (REQ-RS-03, REQ-RS-04).
     - TC-RS-01, TC-RS-10
     - pass: TC-RS-01 and every TC-RS-10 case (``fourth_signoff``); the newest case failed in ``third_signoff`` and was fixed by C-01

Review of the first full pass
-----------------------------

Findings on the project as it stood after its second whole sign-off
(commit 3fd1480).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R-01
     - Four posted ways gave 65,947 cells after synthesis against the
       requirements' estimate of about 50,000; three ways gave 59,298, the
       value nearest the estimate within the accepted 3 to 6.
     - medium
     - ``PT_WAYS`` = 3 (11 macros); floorplan for five 256x128 macros on
       the north row, reviewed below (R3-xx); bench and model at three
       ways, one short run at 4 and 6 ways.
     - synthesis and layout of f530fc4; ``make ways``
     - done: 60,175 cells and 19,249 registers after synthesis, 78,857
       placed (``third_signoff``); ``make ways``
       passes at 4 and 6 ways
   * - R-02
     - The resume and staging column stood about 30 um west of the east
       edge, while the DMA and response pins are on that edge.
     - low
     - Staging pairs flush with the east and south edges, the DMA output
       registers between them and the east pins.
     - floorplan check and its fault ``regfile_off_edge``
     - pass: both register-file groups 0.28 um from the east edge, the
       east pins between them; faults 18 of 18 in ``third_signoff``
   * - R-03
     - The first whole sign-off read ``core_clk`` insertion from 177 to
       286 ps at SS, with no cause given.
     - medium
     - The macros' late end came from BUFx4 leaf buffers (72 ps into a
       25 fF clock pin); they are BUFx12f now. The early end of the reported
       range is the clock gates' own clock pins, one stage above the
       registers. Tree depth (5 to 7 buffers) and the south entry spread
       the registers by under 40 ps.
     - ``make skew`` on layout ``ground_strap_leaves`` with sign-off's
       parasitics
     - done: ``core_clk`` at SS, registers 256 to 292 ps, macros 274 to
       288 ps, clock gates 125 to 221 ps; at FF registers 125 to 147 ps.
       ``fab_clk`` registers 173 to 178 ps at SS. 10,082 hold buffers,
       most on scan inputs (8,204 of 9,533 in run ``port_nets_kept``)
   * - R-04
     - VSS IR 1.97% of 2%, and hold +5 ps at FF on one layout: no margin
       left for the next change.
     - medium
     - Hold margin of 15 ps in the flow; macro leaf buffers on the ground
       strap below their pins.
     - sign-off ``ir`` and ``slack`` on layout ``ground_strap_leaves``
     - pass: VDD 1.36%, VSS 1.32%, hold +14.5 ps at FF
   * - R-05
     - The ``[[fault]]`` entries had not run in a whole sign-off.
     - low
     - Run in the next whole sign-off, with the faults of the new checks.
     - sign-off ``faults``
     - pass: 18 of 18 caught (``third_signoff``)
   * - R-06
     - Flow scripts, the CI make include and the Python checks opened with
       headers of inputs, outputs and steps; the verification plan named a
       list of misses that does not exist.
     - low
     - Headers and summaries removed; misses are listed in
       ``signoff/pending``.
     - reading
     - done

Review of the three-way floorplan
---------------------------------

The physical plan for three posted ways (the specification's "Physical
plan") was reviewed against the requirements and the plan of record alone,
by working sizes, pin counts, distances and straps through it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R3-01
     - With the resume pair flush with the east edge, the C3 window and
       bitmap check starts at ``u_rs_lo`` read data about 160 um from the
       first-hit select, and the C1 message index travels about 280 um from
       the west ingress to the resume read address, in one cycle each.
     - medium
     - Kept flush east, for the DMA and response pins (R-02). The paths
       were measured instead of moving the pair north of the select.
     - sign-off ``slack`` on the three-way layout
     - pass: the read data is registered beside the pair (+728 ps), those
       registers reach the C4 decision with +563 ps, and writes into the
       pair have +240 ps (router's timer at SS, layout of f530fc4)
   * - R3-02
     - The plan put way 2's alternative compare channel 30 um further from
       the select; it is one macro width, 16.7 um.
     - low
     - Figure corrected.
     - reading
     - corrected
   * - R3-03
     - A macro on the row grid cannot have its 24 nm M4 pins on the M4
       tracks, so "row, site and M4 track grids" cannot all hold.
     - low
     - The plan names the macro grid (row, site, 0.048 um) and reaches the
       pins from an M5 track 2 to 8 nm inward of each pin's centre; the
       floorplan check holds that window.
     - floorplan check, fault ``macro_pin_offtrack``; detailed route with
       0 markers
     - pass (layout of f530fc4)

Raised and settled by the design
--------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Resolution
   * - A beat written and committed into an empty staging ring in the same
       cycle could be read stale from the register file.
     - A chunk's command enters the DMA queue no earlier than the edge that
       writes its last beat, and the DMA side reads only what that queue
       names, so a beat is read two edges after its write at the earliest
       (REQ-ST-03). An assertion in ``tme_stage`` checks that no read meets
       a write; TC-ST-01, TC-ST-02 and TC-WL-02 run back-to-back beats into
       an empty ring.
   * - The depth of the resume-state forward depends on the clock edge at
       which the read address is captured.
     - The record of every message with packets in flight is held in flops
       and checked in C3, so the macro is read only for messages without
       packets in flight (REQ-RS-08); TC-RS-04, TC-RS-09.
   * - A copy of the first packet of a restarted or pulling message could be
       stored a second time.
     - Only a first packet of an idle message, or of a done or retry message
       with a newer generation, is matched (REQ-RS-01, REQ-RS-14); TC-RS-01,
       TC-RS-08.

Findings of the project
-----------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Resolution
   * - Model check of the message protocol (``model/murphi/messages.m``,
       2 messages of 3 packets): an older-generation first packet of a done
       message matched the next message's receive and placed its bytes in
       the wrong buffer.
     - Done and retry match only a newer generation (REQ-RS-14); model test
       ``test_req_rs_14_stale_first_packet_after_retry``, TC-RS-08.
   * - Same model: a lost RESTART-RETRY or PULL left the sender waiting
       forever.
     - A first packet of the current generation repeats the response of its
       state (REQ-RS-04, REQ-RS-06); model tests
       ``test_req_rs_06_lost_restart_retry_is_repeated`` and
       ``test_req_rs_04_lost_wait_and_pull_are_repeated``, TC-RS-01.
   * - Model check of the pipeline (``model/murphi/pipeline.m``): a cancelled
       insert lost its turn to a receive posted 2 cycles later; a younger
       receive's own lookup took a header that an older waiting receive
       should get; overlapping queue lookups let the younger one pull.
     - The oldest cancelled insert pulls at the store (REQ-MT-08); a receive
       whose lookup ends while receives of its bucket wait joins the queue,
       and the queue looks up one receive at a time (REQ-MT-06); model tests
       ``test_req_mt_08_meeting_receive_keeps_its_turn`` and
       ``test_req_mt_06_*``, TC-MT-05, TC-OV-06.
   * - Random table stress of the match complex (unit bench, 80 seeds): a
       header compared against stale table data when two inserts fell
       between its read and C3.
     - The insert overlay covers every insert since the read; TC-MT-08 runs
       inserts beside clears in every bucket.
   * - Bench run ``backpressure``: a header held in the lane saw a later
       payload end of its message.
     - Payload ends are queued until every earlier header has decided
       (REQ-RS-13); TC-BP-04.
   * - First whole sign-off (``runs/2026-12-20_first_signoff.rst``), check ``rtl``: the reader's Yosys was killed
       for memory (over 15 GB), since per-bucket arrays with a write port for
       each bucket and way became memories of up to 3,072 write ports.
     - The per-bucket, per-message and counter arrays are packed (commit
       9d3188f); the reader takes 0.7 GB and 34 s.
   * - Same run, check ``electrical``: 13 ``scan_en`` pins at 0.348 ns
       against 0.32 ns, since the net is constant under case analysis and no
       repair saw its slew.
     - Repairs after the tree run with ``scan_en`` free; ``slack`` and
       ``electrical`` pass on the layouts that followed.
   * - Same run, check ``ir``: 4.1% VDD and 6.1% VSS at the register files,
       each fed through one pair of core M5 straps.
     - The register files get M5 straps of their own and the M7 landings are
       four in each 10.8 um: 1.08% and 1.97% on layout ``dense_landings``.
   * - First detailed routes: 459 and then 609 markers at the pins of the
       staging register files (no M5 track across their pins, then a channel
       filled with logic).
     - Macros move until an M5 track crosses their pins; soft placement
       blockages keep logic out of the register-file channels; 0 markers.
   * - Whole sign-off ``second_signoff``, bench run ``messages`` (TC-RS-09): message
       40's one-beat continuations psn 1 to 59 are accepted on consecutive
       cycles and end well, so its base is 60, but psn 91 (base+31,
       accepted at cycle 7225) is dropped at cycle 7229, as is psn 90; the
       same packets 2 to 4 cycles apart pass. The gate-level runs fail alike.
     - Fixed in commit 6a036f9: an end that finds the next end of its
       record in the place stage takes that record with the base advance and
       cleared bits of the completion stage merged in.
   * - Separate build of the same run (TC-RS-10): pulled data accepted in the
       cycle in which its receive is accepted and pulls the stored header is
       dropped as out-of-state, where acceptance order (REQ-MT-01) places it.
     - Fixed in commit f530fc4 for a header whose bucket has a receive
       accepted no later than it that has not pulled: the header waits in
       C3 for the pull. Still open where two receives ahead of the pulling
       one insert (the wait is given up), listed in ``signoff/pending``.

Review of the second full pass
------------------------------

Findings on the project as it stood after its third whole sign-off
(commit e430d46). Runs named ``fourth_signoff`` are the whole sign-off
of ``runs/2026-12-21_fourth_signoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - C-01
     - Pulled data accepted with its receive, or one cycle after, while two
       receives ahead of that receive insert, was dropped as out-of-state
       (newest TC-RS-10 case, cycle 9420). The header waiting in C3 for the
       pull gave the wait up, since the second insert was held by the limit
       of two inserts that a header in C2 can see.
     - high
     - Commit 2d6b860: the header in C2 reads its bucket again in a cycle
       with no C1 read and no write, the held insert goes in that cycle and
       the insert count starts again from the new read. The wait is never
       given up. The select of the read address is registered.
     - TC-RS-10 in ``messages``
     - pass (``fourth_signoff``, RTL, synthesised and final netlists)
   * - C-02
     - Three more places where the pull wait was given up or missed: a
       rechecking receive in P4, a receive that may wait for a first packet
       of its bucket, and the second skid-buffer entry. The new tests found
       two more of the same kind: the order count of a receive held in P4
       wrapped after 128 headers, and a receive accepted after pulled data
       held behind a full restart queue pulled first.
     - high
     - Commits 2d6b860, e7dfb3a, cc17598: rechecking inserts skip the order
       checks during a wait, the wait is kept for a first-packet bucket,
       ``u_post_in`` shows both skid entries to the wait, the held post
       stages clamp their order count, and a new receive pulls only after
       every older header of its bucket is decided. REQ-PI-01 and REQ-MT-09
       say so. Each test failed on the RTL without its part of the fix.
     - TC-RS-12 to TC-RS-16 in ``messages``
     - pass (``fourth_signoff``)
   * - C-03
     - ``tables`` failed as a bench stimulus race at seeds 2 to 6. TC-MT-08
       assumed empty buckets, but receives left by TC-MT-02 and TC-MT-05
       sent some of its receives to the overflow queue, whose pull raced
       the stores that followed.
     - medium
     - TC-MT-08 first takes the left receives with first packets of their
       keys and checks that the table is empty. ``make regress`` runs every
       bench run at seeds 1 to 6.
     - ``make regress`` (``runs/2026-12-21_regression.rst``)
     - pass: 60 of 60 runs on the RTL of 1e0eed2 and bench of a90b7cb
   * - C-04
     - The model's vectors were never replayed, so the model was compared
       with the RTL nowhere.
     - medium
     - Bench run ``vectors`` replays both vector sets through the ports and
       compares every decision, DMA beat, response and counter; it failed
       once on a changed ACK count. Its first runs found three outcomes that
       the model fixed where the specification leaves them free (model
       corrected), and one RTL fault: a receive whose bucket was full in
       acceptance order was not counted in ``POSTS_QUEUED`` when a later
       header freed the way first (commit 1e0eed2, REQ-RG-06). A receive
       held for room now has its specified outcome (REQ-MT-08, TC-OV-08).
     - TC-VC-01, TC-VC-02 (``vectors``), TC-OV-08
     - pass (``fourth_signoff``)
   * - C-05
     - 9,952 to 10,082 hold buffers, 12.6% of the placed cells, most on scan
       inputs. 11,615 of 19,249 chain links crossed from one clock gate to
       another (median skew +8.8 ps at FF), and hold repair padded ends that
       already met its margin.
     - medium
     - Chains keep the flops of one clock gate together and step to the
       nearest flop within a group (commit 3da01ac); repair fixes only
       missed ends, with margins of 17 ps (routed) and 18.5 ps (earlier)
       from measured gaps (commit 3cb0acf).
     - ``make instances``, ``make scan_links``, sign-off ``slack``
       (``runs/2026-12-21_hold.rst``)
     - pass: 2,490 hold buffers on layout ``measured_hold_margins``, hold
       +12.9 ps at FF; see ``fourth_signoff`` for the final layout
   * - C-06
     - The top 13.5 um of rows lay above the last VSS strap (124.2 um), and
       the IR pass rested on where the macro leaf buffers stood.
     - medium
     - A VSS strap on M6 along the top edge of the core, fed by the M5
       ground straps (no supply pin, as the top has no strap there), and
       core straps that stop 1.0 um from a register file, so that a ground
       strap runs through each register-file pin channel. The leaf buffers
       stand at their pins again.
     - sign-off ``ir`` (``runs/2026-12-21_grid_eco.rst``)
     - pass: VDD 1.21%, VSS 1.70% on layout ``channel_ground_strap``; see
       ``fourth_signoff``
   * - C-07
     - Skew and insertion were not recorded by clock, mode and corner with
       registers, gates and macros apart.
     - low
     - ``make skew`` runs once per mode and corner and writes the
       specification's "Clock tree figures" with the hold buffers on each
       group's inputs.
     - ``make skew`` in ``make signoff``
     - done: figures of the final layout in the specification
   * - C-08
     - The placed picture showed macros and grid but no cells.
     - low
     - ``make picture`` draws the cells coloured by unit and the
       global-route congestion map beside the routed picture.
     - ``make picture``
     - done: ``doc/images/tme_units.png``, ``doc/images/tme_congestion.png``

Changes for release 1.0
-----------------------

Two changes after the frozen RTL's whole sign-offs, both in the flow. The
RTL is unchanged. The runs are recorded in
``runs/2026-12-21_die_margin.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R-01
     - The die area goal was missed by 24.8 um2: 225.34 x 142.56 um at 52%
       starting utilization, against at most 32,100 um2. The core stood
       2.16 um inside the die in x as well as in y, although 2.16 um is a
       step of the y grids alone.
     - low
     - Core inset of 1.728 um in x, the least step on the site and the
       vertical tracks of M1 to M7. The core and the utilization are
       unchanged. The die is 224.48 x 142.56 um = 32,001.6 um2.
     - sign-off ``goals`` and ``placement``, ``make placed_checks``
     - pass (``margin_x``; whole sign-off ``sixth_signoff``)
   * - R-02
     - With the new placement, hold at FF fell to +8.4 ps at
       ``hdr_data[62]`` (six inputs under 10 ps). The flow's reference
       register for the port budgets, chosen over both corners, stood about
       9 ps after sign-off's at FF, so the flow saw input hold as better.
     - medium
     - The flow repairs input hold against a launch 8 ps earlier
       (``flow_input_hold_lead``, read by the func SDC and left unset at
       sign-off), for 510 more hold buffers.
     - sign-off ``slack``
     - pass: +15.2 ps at FF (``margin_x_hold``; whole sign-off
       ``sixth_signoff``)

Changes for release 1.1
-----------------------

One functional change, made as an ECO on the routed database of release 1.0.
The frozen RTL, bench and flow scripts are unchanged. The fix and its tests
are the patch ``eco/tme_eco.patch``, and the trace is recorded in
``runs/2026-12-21_posts_queued_trace.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R-03
     - A first packet that frees a way of a full bucket stands in C1 to C3
       of a held header lane (a full restart queue, or pulled data waiting
       in C3 for its pull), and a receive of the bucket accepted 1 to 3
       cycles after it reaches P4 first. P4 sends the receive to the
       overflow queue at once and counts it in ``POSTS_QUEUED``, although
       in acceptance order the bucket has room (REQ-RG-06). The receive is
       inserted from the queue once the header frees its way, so only the
       counter is wrong. 25 of 49 directed cases fail on the RTL of commit
       1e0eed2.
     - medium
     - A new receive of a full bucket with no receives waiting goes to the
       queue only once ``pull_hold_q`` is low (``queue_hold``), so that it
       sees the older header's freed way and is inserted. REQ-PI-01 and
       REQ-RG-06 give the hold.
     - TC-MT-11 to TC-MT-13, TC-OV-09, TC-OV-10 (``tables``,
       ``overflow``), ``make eco_trace``
     - pass: 49 of 49 cases on the patched RTL, 25 fail on the frozen RTL

Review of the ECO plan
----------------------

The plan for release 1.1 (trace the case, and if it fails mend it by an ECO
on the 1.0 database) was reviewed as the other plans were. Each finding has
a row, with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - ER-01
     - A reach check on signals inside the design breaks the bench rules
       and cannot run on the netlists, and a new bench run would exceed
       the twelve allowed.
     - medium
     - The cases go into the runs ``tables`` and ``overflow``. A case is
       reached when its receive is accepted while the header ahead of it
       is accepted and undecided, as the ports and the bench's reference
       show it. Cycles and signals come from ``make eco_trace``, an RTL
       simulation outside the bench.
     - ``REACHED`` lines of both runs, sign-off ``bench`` and ``gatesim``
     - pass: 44 and 5 cases reached in ``tables`` and ``overflow``; every run passes on both netlists (``eco_signoff``)
   * - ER-02
     - Committing the fix into ``rtl/`` makes every stage run again on the
       fixed RTL, so no 1.0 database exists under the ECO and a clean
       clone builds a new layout.
     - high
     - ``rtl/``, ``tb/`` and the flow scripts of 1.0 stay as they are. The
       fix and its tests are ``eco/tme_eco.patch``, applied to a copy in
       ``build/eco/src``. The ECO build first checks that the rebuilt
       1.0 final DEF has the sha256 of ``sixth_signoff``'s.
     - base hash check of ``make eco_layout``, ``make release`` on a clean
       clone
     - pass: hash checked by ``make eco_layout`` in ``eco_signoff`` and in the release run on a clean clone of dc0e1ad, whose ECO DEF equals that of ``eco_signoff``
   * - ER-03
     - Signing the ECO off with the 1.0 configuration compares it with the
       unfixed RTL and the 1.0 synthesis, and an own placement comparison
       would copy sign-off's ``frozen`` check.
     - high
     - ``signoff/tme_eco.toml`` has the same limits, the patched copy as
       its design, the synthesis of the patched RTL as ``files.synth`` and
       a ``[frozen]`` table from the 1.0 routed database (ports, pins, pin
       order, outline, placement; the 12 swept cells named). A planted
       fault moves one start cell. The project compares no placement of
       its own.
     - whole sign-off of ``tme-eco``; fault ``frozen_moved_cell``
     - pass: SIGNOFF PASS ``tme-eco`` with 31 checks (``eco_signoff``); ``frozen_moved_cell`` caught by ``frozen:placement``
   * - ER-04
     - New flops of a functional patch are non-scan, the scan swap and
       stitch stages do not run in an ECO, and the chain report and the
       shift simulation read stale chains.
     - medium
     - The ECO stops on any new register (this patch adds none). The chain
       report is traced again from the ECO layout
       (``scripts/scan_chain_report.py``) and read by the scan check and
       ``make eco_netsim``.
     - ``make eco_netsim``, ``make eco_final_checks``
     - pass: chain report equal to that of 1.0; 24 of 24 chains shift (``eco_signoff``)
   * - ER-05
     - New registers on ``core_clk`` would sit on the trunk, about 300 ps
       early, and nothing would repair hold on the new short paths at FF,
       where 1.0 keeps only +15.2 ps.
     - medium
     - No register or clock sink is added. The new cones are timed and
       repaired from the ECO database's own extraction in func and shift
       at SS and FF, by the release's fix-list stage. ``make
       eco_scan_links`` reads the ECO database.
     - ``make eco_final_checks`` (trunks), ``make eco_skew``, sign-off
       ``slack`` on the ECO layout
     - pass: trunks, skew and scan links pass; +28.8 ps setup and +28.3 ps hold into the changed registers (``eco_signoff``)

Changes for release 1.2
-----------------------

Two functional changes to one counter, made as ECOs on the routed database
of release 1.1. The sources of 1.0 and the 1.1 patch are unchanged. The
fixes and their tests are the patches ``eco/tme_eco_1_2.patch`` and
``eco/tme_eco_1_2b.patch``, applied after ``eco/tme_eco.patch``. The trace is recorded in
``runs/2026-12-21_join_trace.rst`` and the layout in
``runs/2026-12-21_eco_1_2_flow.rst``. R-05 was found by the pipeline
model while the fix was checked, and its fix is a second patch,
``eco/tme_eco_1_2b.patch``, laid as a second step.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R-04
     - A receive R2 whose bucket has a receive R1 waiting in the overflow
       queue joins it at once and is counted in ``POSTS_QUEUED``, while a
       first packet S of R1's key and a header H that frees a way, both
       accepted before R2, are still held in the header lane. In
       acceptance order R1 pulls S, H frees a way, and R2 finds nothing
       waiting and room in the bucket, so it is inserted and not counted
       (REQ-RG-06, REQ-MT-06). 41 of 64 directed cases fail on the 1.1
       design, all with ``POSTS_QUEUED`` too high.
     - medium
     - A new receive stays in the post skid buffer (``skid_hold_q``) while
       a receive of its bucket waits or is being appended, or a new
       receive of its bucket is ahead in the post lane, until every older
       header of its bucket has decided. Each receive carries the ways of
       its bucket that later headers stored and freed, and a late flag set
       when a waiting receive left by such a header. A receive with the
       flag counts. REQ-PI-01, REQ-RG-06 and REQ-MT-09 say so.
     - TC-MT-14 to TC-MT-21, TC-OV-11 to TC-OV-15 (``tables``,
       ``overflow``), ``make eco_1_2_trace``
     - pass: 64 of 64 cases on the fix, 41 fail on 1.1 as expected
   * - R-05
     - Found by the pipeline model while checking the R-04 fix. R1 waits,
       R2 of another key of the bucket finds a stored first packet of its
       key, and a header H1 accepted after R2 frees a way. In the pipeline
       R1's queue lookup takes the freed way before R2 decides, so R2 finds
       nothing waiting and pulls at once without being counted, although
       in acceptance order it joined R1 (REQ-RG-06).
     - medium
     - The late flag is also set when a waiting receive of the bucket is
       inserted while every free way of the bucket was freed by a header
       accepted after the new receive. The insert is registered and sets
       the flag one cycle later, which keeps the P4 decision off the flag
       registers. It is ``eco/tme_eco_1_2b.patch``, laid as a second ECO
       step on the first (``runs/2026-12-21_eco_1_2_flow.rst``).
     - TC-OV-16 (``overflow``), ``make model`` (``LATE_WAY``)
     - pass: TC-OV-16 fails on the first step's RTL (``POSTS_QUEUED`` 102,
       expected 103) and passes on 1.2; the model's count check fails with
       ``LATE_WAY`` false and passes with it

Review of the plan for release 1.2
----------------------------------

The plan for release 1.2 (trace the case of a receive that joins waiting
receives, and if it fails mend it by a second ECO on the 1.1 database) was
reviewed as the other plans were. Each finding has a row, with the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - ER-06
     - Holding the joining receive R2 in P4 until older headers decide
       cannot mend the count. The waiting receive R1's recheck enters the
       post lane behind R2 and needs P4, so R1 cannot look up while R2 is
       held, and holding longer deadlocks.
     - high
     - R2 is held in the post skid buffer (``skid_hold_q``), before the
       lane, where queue rechecks take the lane first. A header in C3 waits
       only for receives accepted no later than itself (REQ-MT-09).
     - TC-OV-13, TC-OV-14 (deadlock shapes); ``make model`` with
       ``HOLD_BEFORE_LANE`` and ``WAIT_FOR_OLDER`` false
     - pass: both shapes complete with the reference's outcome; the model's
       liveness check fails with either constant false and holds with both
       true
   * - ER-07
     - The trace case as worded passes without reaching the fault, and a
       trace target that stops at the first failing case ends on the
       expected failure of 1.1.
     - high
     - Cases put S ahead of H, held together, with S well after R1's meet
       window. A case is reached only when S is still undecided four cycles
       after R2's acceptance and R1's PULL of S follows S's decision. The
       trace bench runs every case on both designs, one a run.
     - ``make eco_1_2_trace``, ``REACHED`` lines of ``tables`` and
       ``overflow``
     - pass: 64 of 64 cases reached on both designs; 41 fail on 1.1 and
       none on 1.2
   * - ER-08
     - The pipeline model has one bucket and one key, no counter, and only
       the write buffer and response stalls, so it shows neither this case,
       the count nor the pull wait.
     - medium
     - The model has a second key, both skid buffers, the C3 pull wait, both
       holds and a ghost ``POSTS_QUEUED`` in acceptance order, compared
       exactly when the pipeline settles, at a size that runs in about a
       minute a run.
     - ``make model``, each new check seen to fail on its constant
     - pass: 14 of 14 runs; the count check fails with ``QUEUE_HOLD``,
       ``JOIN_HOLD``, ``HOLD_SEES_LANE``, ``LATE_PULL`` or ``LATE_WAY``
       false; ``LATE_WAY`` is R-05
   * - ER-09
     - The 1.1 ECO stages stop on any new register, on any change to a
       clock, scan enable or scan input pin, and on ``eco_cone_`` names in
       the database; the make include hard-wires one patch, base and hash.
     - high
     - ``tools/eco.mk`` describes each ECO by folder, patches in order, base
       and hash, old netlist, name stem and new registers. New flops are
       scan flops placed into chain slots that keep the core chains within
       one flop, on a neighbour's leaf clock net. Rewired pins are listed
       beside the ``[frozen]`` exceptions.
     - 1.1 DEF hash in every 1.2 build; ``make eco_cases``; ``make
       eco_1_2_netsim``; ``make eco_1_2_scan_chains``
     - pass: 1.0 and 1.1 DEFs byte for byte in every build; 17 of 17
       cases; 24 of 24 chains shift and the chains traced from the final
       DEF equal the stitch stage's (``eco12b_signoff_2``)
   * - ER-10
     - The 1.1 database has no synthesised netlist of its own. With either
       synthesis as the old netlist the stage would rebuild 1.1's 152 cells
       and re-lay the ``p4_valid_q`` path, while kept cells may not be
       resized.
     - high
     - The old netlist is 1.1's patched netlist, checked against the 1.1
       layout's own netlist. Goals come from the cones the stage reports. A
       resized kept cell would be a named ``[frozen]`` exception.
     - ``frozen`` and ``goals`` in the whole sign-off; changed paths at SS
       and FF
     - pass: ``frozen`` 6 of 6 and ``goals`` 10 of 10 (1,936 added, 87
       removed, 3 moved and 4 resized, the moved ones named); changed paths
       +40.1 ps at SS and +19.3 ps at FF (``eco12b_signoff_2``)

Changes for release 2.0
-----------------------

Four functional changes to the overflow queue and its count, in ``rtl/``
itself. The trace of R-07 is recorded in ``runs/2026-12-22_queue_trace.rst``,
that of R-08 and R-09 in ``runs/2026-12-22_model_findings.rst``, and R-10 in
``runs/2026-12-22_count_findings.rst`` and
``runs/2026-12-22_occupancy_count.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R-07
     - A waiting receive R1 can leave the overflow queue in ways that the
       1.2 late flag does not judge. With three ways, R1's recheck takes a
       way freed after a new receive R2 while a way freed before R2 is
       free, so R2 misses into that way and is not counted, although in
       acceptance order R1 held it and the bucket was full. A first packet
       of R1's key that takes R1 in P4 sets no flag: with the way freed
       after R2, R2 pulls uncounted although it joined R1, and with the way
       freed before, R2 misses into it uncounted although R1 held it
       (REQ-RG-06). Three of 22 directed cases fail on the folded 1.2 RTL,
       each with ``POSTS_QUEUED`` one too low.
     - medium
     - P4 registers every exit of a waiting receive (pull, insert, or taken
       by a header) with the free ways of its bucket, the pulled way and the
       taking header's order (``exit_q`` and six more registers). Each stage
       from the skid buffer to P4 judges the exit against its receive. A
       cause later than the receive sets the late flag when every free way
       was freed later, and otherwise adds the lowest earlier-free way to
       the stage's freed mask. This replaces the 1.2 rules for a pull and
       an insert. Holding R2 until such exits have passed was weighed and
       not taken. It adds a hold to the post lane and still misses the way
       that R1 held in acceptance order. Letting the recheck take the way
       freed first needs the freeing order of every way of 256 buckets.
     - TC-OV-17 to TC-OV-21 (``overflow``), ``make queue_trace``, ``make
       regress``
     - superseded by R-10: 22 of 22 cases reached on both designs, 3 fail
       on the folded 1.2 RTL and none on the fix; the pipeline model with
       this rule (``EXIT_RULE``) found three more cases one count too low,
       which the RTL showed in 6 of 22 directed cases (TC-OV-24 to
       TC-OV-26). The exit registers, freed masks and late flags are gone
       with R-10, and the 22 cases still pass on the RTL freeze 78566c4
   * - R-08
     - A first packet that takes a waiting receive R1 in P4 on its way into
       a free way (``p4_taken``) leaves that way free but triggers no
       recheck. A receive R3 of the bucket whose join resolved after the
       trigger of the header that freed the way has its trigger bit clear,
       so it waits beside the free way. A later first packet of R3's key is
       then stored instead of hitting R3, and a new receive that joins R3
       is counted in ``POSTS_QUEUED`` (REQ-MT-06, REQ-RG-06). Found by the
       pipeline model (``TAKEN_FREES_WAY``).
     - medium
     - A take of a recheck in P4 is a third term of ``post_trig_valid``
       (``p4_taken & p4_op_q.probe``), so it triggers the bucket as a
       freed way does. The skid-buffer holds already follow that trigger.
       Triggering on every take was weighed and not taken. A new receive
       is inserted only when nothing of its bucket waits, so its take frees
       nothing that a waiting receive could use.
     - TC-OV-22 (``overflow``), ``make queue_trace_open``, ``make
       regress``
     - pass: 6 of 6 cases reached on both designs; count and placement at
       early=0 fail on the folded 1.2 RTL and pass on the fix; 60 of 60
       regression runs
   * - R-09
     - A recheck pulls a stored header without a check for older waiting
       receives of its key. A younger recheck R2 that takes P0 in or after
       the cycle in which a first packet of the waiting key is stored hits
       it in P3, or converts beside its store in P4, before the restart
       from the oldest that the store triggers can reach R1. The pulled data
       goes to R2's buffer (REQ-MT-06). Found by the pipeline model
       (``MEET_OLDEST_FIRST``).
     - high
     - Each stage from P1 to P4 keeps the unexpected ways of its bucket
       stored since its P0 cycle, that cycle included (``p1_fresh_q`` to
       ``p4_fresh_q``). A recheck with an older receive of its bucket
       waiting (``post_query_waiting``) does not convert, and does not pull
       a hit in such a way (``p4_yield``). It goes back to the queue as a
       receive that stays, and the store's trigger has set its bit, so the
       restart from the oldest decides. This is not an exit of the queue.
       A key compare against the eight slots was weighed and not taken. It
       adds 80-bit comparators to P4, and the bucket costs at most one more
       recheck round.
     - TC-OV-23 (``overflow``), ``make queue_trace_open``, ``make
       regress``
     - pass: 10 of 10 cases reached on both designs; d=5 to d=9 fail on the
       folded 1.2 RTL and pass on the fix; 60 of 60 regression runs
   * - R-10
     - The count of R-07 rebuilds the bucket from way numbers and misses
       three cases, each one count too low. A new receive R1 that is
       inserted and counted because a later header freed the way registers
       no exit, so R2, which joined R1 in acceptance order, pulls a stored
       header uncounted (TC-OV-24). R1 takes the way freed later, and R2
       the way freed before R2's acceptance, uncounted although the bucket
       was full for it (TC-OV-25). A first packet that takes R2's insert
       in P4 never counts, since ``post_res_queued`` has terms only for an
       insert and a pull (TC-OV-26). Found by the pipeline model
       (``EXIT_RULE``); 6 of 22 directed cases fail on the first 2.0
       freeze and on the folded 1.2 RTL.
     - medium
     - The count is taken from the bucket's occupancy (ways taken plus
       receives waiting) at the receive's acceptance. The holds already let
       every older header decide first, so P4 sees acceptance order less
       what later headers did since, and each later header lowers the
       occupancy by at most one event: a freed way, a pull in P4 of a way
       that a later header stored, or a take in P4. Each stage counts the
       events of its bucket (``p1_later_q`` to ``p4_later_q``, 3 bits,
       saturating), and P4 adds the count back. An insert or take counts at
       an occupancy of at least ``PT_WAYS``, a pull above it. The exit
       registers, freed masks and late flags go. A fourth mask term for
       each case was weighed and not taken, since each earlier fix of this
       kind left cases the model then found. A count settled once every
       older header has decided, replayed from stamped events in acceptance
       order, was weighed too. It is exact as well, but needs the
       acceptance stamp of every way and queue slot of the bucket and a
       replay after the last older header, where the occupancy count needs
       only the stage counts.
     - TC-OV-24 to TC-OV-28 (``overflow``), ``make
       queue_trace_count_open``, ``make queue_trace``, ``make
       queue_trace_open``, ``make regress``, ``make model``
       (``OCCUPANCY_RULE``)
     - pass: 41 of 41 count cases on the RTL freeze 78566c4 (TC-OV-27 and
       TC-OV-28 from the model's two replay traces, below), 18 fail on the
       folded 1.2 RTL; queue cases 22 of 22
       and open cases 16 of 16 on the fix; 60 of 60 regression runs on the bench
       of 7db12f1; model result in R-11
       and ER-14
   * - R-11
     - The pipeline model's replay in acceptance order (``count_in_order``)
       took a header that takes a receive's insert in P4 for a meet, and
       gave a receive that meets a header no way. With the occupancy rule
       of R-10 the model then failed in 8 runs, each one count too many: a
       receive R1 admitted by a way freed after it and taken in P4, and a
       receive R2 accepted between R1 and the header that R1 meets. REQ-RG-06
       counts both, and so do the RTL and the bench's reference.
     - medium
     - The replay follows REQ-RG-06 and the reference: a take hits the
       receive's entry, and a meet changes only the meeting receive's own
       count, while for later receives it held its way, or waited, until
       the header it meets. REQ-RG-06 says so in a sentence of its own. The
       RTL is unchanged.
     - TC-OV-27, TC-OV-28 (``overflow``), ``make queue_trace_count_open``,
       ``make model``
     - pass: 19 of 19 cases reached on both designs, all pass on the RTL,
       12 fail on the folded 1.2 RTL; ``make model`` 45 of 45, the 7
       ``OCCUPANCY_RULE`` runs pass and ``MEET_IN_ORDER`` false fails. The
       model's P3 also moved beside an unresolved P4, which the RTL never
       does (``p4_free``), and now holds as the RTL does

Review of the plan for release 2.0
----------------------------------

The plan for release 2.0 (the patches folded into the sources, the last
open ``POSTS_QUEUED`` cases traced and closed in the RTL, spare cells, and a
layout from the RTL) was reviewed as the other plans were. Each finding has
a row, with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - ER-11
     - A fold commit that touches only ``rtl/`` and ``tb/`` stops CI and
       every sign-off target: the patches no longer apply, and the 1.0
       rebuild misses its DEF hash. The ECO cases need 1.x databases.
     - high
     - The fold's commit (2884936) also moves CI's sign-off step and
       ``make signoff``, ``record`` and ``release`` to ``signoff/tme.toml``
       on ``rtl/``. The 1.x chain targets and configurations leave HEAD, and
       each 1.x release is built and signed off from its tag. ``make
       eco_cases`` keeps the 9 cases that need no 1.x database, and the
       README lists the 8 others as not run.
     - CI's sign-off step on the fold's commit; CI on the landing; the
       README's "Releases"
     - pass: CI's sign-off step passed on 2884936 (lock, design, bench,
       mutants, coverage, 5 min 10 s); ``make eco_cases`` 9 of 9; ``.ci/run``
       on clean clones with an empty home folder passed on bafe00a in 551 s,
       on e19212c in 654 s and on 6c13439 (the freeze 78566c4 with its
       documents) in 689 s
   * - ER-12
     - Spare flops with tied inputs left off the chains fail the floorplan
       check on every CI run, and plain spare flops would let a later fix
       add a non-scan flop.
     - high
     - Spare flops are scan flops placed after global placement and before
       the stitch, chained and balanced by it, with only D tied and no
       dont_touch. Spare gates have their inputs on a tie-low cell and are
       dont_touch. The spares were tried with sign-off's ``equiv`` and the
       scan checks on a placed database first.
     - ``scripts/check_floorplan.py`` with the planted faults
       ``spare_missing`` and ``spare_scattered``; ``make netsim``; sign-off
       ``equiv``
     - pass: on ``layout_2_0c`` 696 spares in 24 islands, the 72 spare
       flops on the core chains; ``check_floorplan`` passes and the two
       planted faults are caught (sign-off ``faults`` 20 of 20); ``make
       netsim`` shifts 24 of 24 chains; sign-off ``equiv`` 6 of 6 on the
       placed database first and in ``signoff_2_0``, ``signoff_2_0b`` and
       ``signoff_2_0c``
   * - ER-13
     - A counter whose carry is split by a register reads 2^k too low for one
       cycle after its lower part wraps, and a snapshot in that cycle
       captures it.
     - high
     - No carry is split. ``rtl/tme_regs.sv`` is unchanged since 1.0, so
       the snapshot test at the wrap is not needed. The only counts that
       the fixes add are the 3-bit saturating stage counts of R-10, which
       are read only inside P4 and have no carry to split.
       The worst setup path of ``signoff_2_0c`` is an input port path
       (``dma_tready``, +57.2 ps at SS).
     - ``git log v1.0..HEAD -- rtl/tme_regs.sv`` (empty)
     - pass: no counter changed
   * - ER-14
     - A 60-minute model run breaks the five-minute limit per run, and
       ``make model`` already took 5 min 5 s at 4 threads.
     - medium
     - Every model run still stops at five minutes. The extended model is cut
       down until it fits, and its notes say what it leaves out.
     - ``make model``, each new check seen to fail on its constant
     - runs within the limit: the longest run takes 129.1 s
       (``pipeline_ways``), ``make model`` 25 min 53 s in all at 4 threads;
       each new constant (``SETTLED_COUNT``, ``TAKEN_FREES_WAY``,
       ``MEET_OLDEST_FIRST``, ``OCC_CLEARS``, ``OCC_PULLS``, ``OCC_TAKES``,
       ``MEET_IN_ORDER``, the 1.2 rules by leave way) fails when false. The
       RTL's count rule (``OCCUPANCY_RULE``) passes at every size, and the
       superseded ``EXIT_RULE`` fails at every size as listed: 45 of 45
       runs pass (``model/murphi/README.rst``)
   * - ER-15
     - The die goal of at most 32,100 um2 is the outline of the 1.0 freeze.
       At 52% the 2.0 RTL and the spares give a larger die, and holding the
       old die raises the starting utilization above 52%.
     - medium
     - The outline is sized from the 2.0 RTL freeze at 52% with the planned
       spares counted, and ``die_area_um2`` is listed in
       ``signoff/pending`` with its figure. Spares, function and
       utilization are left as they are.
     - floorplan report of ``layout_2_0c``; sign-off ``goals``
     - open as planned: at the freeze 78566c4, 11,518.7 um2 of scan-mapped
       cells and 91.0 um2 of spares give a core of 224.53 x 138.24 um and
       a die of 227.99 x 142.56 um = 32,502.0 um2; sign-off ``goals`` open
       on ``die_area_um2`` alone (``signoff_2_0c``); closed by the renewed goal of at most 32,570 um2, which the
       same outline meets (``signoff_2_0d``)

Review of the 2.0 layout
------------------------

The layout ``layout_2_0c`` and its sign-off were reviewed as the plans
were. Each finding is fixed at its cause or left with the trace that shows
why. The release layout is ``layout_2_0d``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - RV-01
     - VSS drops 1.76% at the clock leaf buffer of the resume register files
       (``clkbuf_macro_5``, 216.0, 137.7 um), above the top's last VSS
       strap, and read 1.90% when the column stood 3.4 um further west.
     - medium
     - A VSS strap on M5 at each pin edge of every register-file channel,
       placed from the macros rather than the core pitch, which had left
       the nearest ground strap 3.4 um of M2 rail from the buffers. No
       landing was added: ``scripts/check_landings.py`` in ``make checks``
       holds every landing on a line of the top's M8 straps, and fails on
       a VSS landing on the north edge strap (``make cases``).
     - ``ir_2_0d``; sign-off ``ir`` of the release layout
       (``runs/2026-12-22_ir_channel_straps.rst``)
     - pass: VSS 1.37% (9.59 mV at ``clkbuf_0__020707_``, a core tree
       buffer), VDD 0.95% (6.68 mV at ``clkbuf_macro_16``); 7.58 mV at
       the resume leaf buffers
   * - RV-02
     - A band of 80 to 100% congestion along the south edge, 5 to 20 um
       high, seen since 1.0 and not traced.
     - low
     - Traced by class of net (``make congestion_classes``): the payload
       write path from the west pins to the staging register files'
       write-data pins, 9.6 to 18.7 um above the south edge, takes 53% of
       the band's horizontal tracks (AHB 1.2%, scan 2.6%, clocks 3.3%,
       resets 1.1%, counters 2.6%). The M6 straps at 5.4 and 16.2 um take
       every M6 track of their rows. The 100% peak is a gcell half over
       ``u_ps_0``. The staging macros stay on the south edge, as the plan
       places them beside the DMA port, and a spread of the payload pins
       was no better.
     - ``south_band_base``, ``south_band_pin_spread``
       (``runs/2026-12-22_south_band.rst``)
     - left as demand of the floorplan: 290 of 10,773 band gcells at 90% or
       more (``layout_2_0c``), 304 in ``layout_2_0d``; the spread gave 261,
       but 1,180 at 80% or more against 1,052 and −22.7 ps at global route
   * - RV-03
     - The Liberty models' early clock-to-output of ``ahb_hrdata`` was
       5.98 ps (``layout_2_0``, SS) and 2.13 ps (``layout_2_0b``, FF) below
       our own timing, and passed on ``layout_2_0c`` untraced.
     - low
     - Both sides used the same table point, slew and load. Our own timing
       reported the worst-slack hold path, and each launch register got its
       own clock reconvergence credit against the port budgets' reference
       register, so that path was not the earliest arrival that the model
       gives. ``scripts/views_timing.tcl`` now times without that credit.
     - the comparison on the rebuilt ``layout_2_0`` and ``layout_2_0b`` and
       on ``layout_2_0c``, each DEF hash checked before and after
       (``runs/2026-12-22_liberty_trace.rst``); a failing case in ``make
       cases``
     - pass: both misses reproduced with the old scripts; 9 of 9 models pass
       with the fixed ones, largest early difference −0.50 ps
   * - RV-04
     - REQ-MT-06 counted the window of a receive admitted by a freed way
       from the freeing header's acceptance, with no allowance for a held
       header lane or a full pull queue. A waiting receive that meets a
       first packet in P4 behind such a hold was never reached, and there
       both designs meet where the reference wanted a hit.
     - medium
     - REQ-MT-06 counts from an admitting cycle: the freeing header's
       acceptance, or the fourth cycle before its decision when the header
       lane held it, or the cycle in which a PULL frees a full pull queue
       that held the post lane, whichever is latest, as REQ-MT-08 does for
       a held receive. The reference computes the same cycle
       (``admit_cycle``). The RTL is within the exact text at every
       distance swept, so it is unchanged.
     - TC-OV-29 (10 cases), TC-OV-30 (14), ``make queue_trace_review``;
       ``make refcheck`` mutations ``admit_held_lane``,
       ``admit_pull_free``, ``reach_review``
       (``runs/2026-12-22_review_cases.rst``)
     - pass: 24 of 24 reached and passed on ``rtl/`` (meets up to distance
       6 behind the held lane and 3 behind the pull queue, hits from
       there); the folded 1.2 RTL fails 3 on ``POSTS_QUEUED``; each
       mutation fails
   * - RV-05
     - Four cases listed but not built (several receives leaving by one
       header, a new receive ahead of R2 taking the earlier-freed way, an
       R-09 yield with the pull queue full, a stage count at 7), and the
       race rule's free at the end of a hold and its 24-cycle window never
       seen to fail.
     - medium
     - TC-OV-31 to TC-OV-34. In acceptance order one header lets at most
       one waiting receive leave, so TC-OV-31 has two back-to-back headers
       whose receives leave in one pass of rechecks. The stage counts get
       a bench assertion (``tb/tme_count_check.sv``) that stops a run when
       a valid entry's count reaches 7. ``make refcheck`` gets
       ``race_hold_free``, ``race_window`` and ``count_saturation``.
     - ``make queue_trace_review``; ``make refcheck``; ``make regress``
       and ``make ways`` with the assertion compiled in
     - pass: 23 of 23 on ``rtl/``; the folded 1.2 RTL fails TC-OV-32 (6
       of 6) and TC-OV-33 at two offsets; the three mutations fail; no
       stimulus reaches a count of 7 (listed)
   * - RV-06
     - The listing run of ``+test=count_open`` printed BENCH FAIL and then
       BENCH PASS, with a figure that was not measured.
     - low
     - A failure now ends the run's output: ``finish_run`` prints neither a
       figure nor BENCH PASS after it, and a listing run gives one pass and
       no figure. The trace runner requires the listing run to pass.
     - every ``+test=`` of the bench, the four listing runs, an unknown
       test and an unknown case
     - pass: one verdict a run; before the fix the queue, queue_open and
       count_open listings each gave a failure and a pass
   * - RV-07
     - A clean clone has no tags, so ``git checkout v1.2`` fails there.
     - low
     - ``runs/releases.csv`` lists each release's tag and commit, and ``make
       tags`` creates the missing tags from it, and stops on a tag that
       names another commit.
     - ``make tags`` in a clone without tags, and with ``v1.1`` on another
       commit
     - pass: three tags made; exit 2 on the wrong ``v1.1``

Review of the plan for release 2.0, second part
-----------------------------------------------

The plan for the release of 2.0 (the renewed die goal, the findings of the
2.0 layout, the ECO cases on the 2.0 database and the release run) was
reviewed as the other plans were.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - ER-16
     - The renewed goal leaves 68 um2 over the 2.0 outline, while the
       floorplan sized the outline from each synthesis, so a small RTL
       change could fail ``goals``.
     - medium
     - The outline is fixed at 227.99 x 142.56 um in ``flow/settings.tcl``
       (core 224.532 x 138.24 um), and the floorplan reports the starting
       utilization that the netlist gives.
     - floorplan report of the release layout; sign-off ``goals``
     - pass: 51.99% at the freeze 78566c4; ``goals`` pass
       (``signoff_2_0d``)
   * - ER-17
     - A layout closed by the ECO stage from a sign-off report is not
       rebuilt by a clean clone, and ``make release`` had no hash check.
     - high
     - The ECO stage reads the committed ``flow/eco_fixes.txt``, which
       names the routed DEF that it was made for and stops the stage on
       another; ``make eco_list`` renews it. ``make record`` writes
       ``runs/final_def.sha256``, and ``make release`` stops before
       sign-off when the rebuilt final DEF differs from it.
     - ``make release`` on a clean clone of the release commit; the stage
       with a list of another routed DEF
     - pass: the stage stops on a list of another routed DEF; the release
       run of 70ef69f rebuilt d35e93a7f260 byte for byte, and SIGNOFF PASS
   * - ER-18
     - The ECO cases' base would point at a layout that is never released.
     - medium
     - The ECO cases come back on the recorded release layout, with its
       final DEF as their base hash, read from ``runs/final_def.sha256``.
     - ``make eco_cases`` after the release run
     - pass: 20 of 20 in the release clone, 220 s
   * - ER-19
     - ``make view_checks`` in an old build folder lays out HEAD's RTL
       again, so the Liberty fix would not meet the layouts that missed.
     - medium
     - The view and comparison scripts were run directly on the three saved
       databases, each rebuilt from its commit.
     - RV-03
     - pass (RV-03)
   * - ER-20
     - A VSS landing on the north edge strap, where the top has no strap,
       would feed the IR analysis from a supply that the chip lacks.
     - high
     - No landing was added. ``scripts/check_landings.py`` runs in ``make
       checks``, so in ``make signoff`` and ``make release``.
     - ``make checks`` on the release layout; ``make cases``
     - pass: 704 VDD and 602 VSS landings on 7 and 6 of the top's straps;
       the edge case fails as it must


Changes for release 2.1
-----------------------

Seven faults of the match pipeline, the posted ingress and the resume unit
against the specification, each run at the ports on the 2.0 RTL at 3 and 6
posted ways, and a variant of the first found while mending it. All are
mended in ``rtl/``, and the block was laid out again from synthesis in the
fixed outline. Both references (``tb/tme_ref_pkg.sv``,
``model/tme_model.py``) had treated the first two as free races, and now
keep only the same-cycle freedom of REQ-MT-04 and the freedoms that the
specification states. M-10 and M-11 are two faults of the 2.1 RTL itself,
the first left by the store pull of M-03, M-12 one of release 2.1,
mended in 2.2, and M-13 one of release 2.2 left by the mend of M-11,
mended in 2.3. The runs are in ``runs/2026-12-23_release_2_1.rst``,
``runs/2026-12-23_store_pull_order.rst``,
``runs/2026-12-23_store_pull_leave.rst`` and
``runs/2026-12-26_lane_pull_lock.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - M-01
     - A first packet one cycle after a receive that pulls from its full
       unexpected bucket, or a few cycles after such a receive held in the
       skid buffer or behind an older refused first packet, is refused
       (REQ-MT-01, REQ-MT-04). C3 counted a way free only in the cycle P4
       pulled it.
     - medium
     - A first packet that a full bucket would refuse waits in C3 while a
       receive of its bucket accepted no later than it may still pull.
     - TC-OV-35 (``+test=pull``)
     - 2.0 fails 6 of 8; pass
   * - M-02
     - A new receive that hits, or meets, a stored header while receives
       of its bucket wait joins them and pulls 14 to 30 cycles later, so a
       first packet 1 to 4 cycles after it is refused, a first packet sent
       again is restarted again and pulled data is dropped. Same cause as
       M-01.
     - medium
     - Such a receive pulls at once, unless an older waiting receive has its
       key; it still counts in ``POSTS_QUEUED``.
     - TC-OV-35 and TC-OV-40 ``join`` cases
     - 8 of 8 fail on the RTL without this fix; pass
   * - M-03
     - A store that a waiting receive pulls keeps its way, and its message
       stays restarted, until that receive's recheck reaches P4, about 7
       cycles per receive of the bucket waiting ahead (REQ-RG-06).
     - medium
     - The oldest waiting receive with the stored header's key pulls it in
       C4, at its store; its recheck in the lane resolves without effect.
     - TC-OV-36, TC-MT-22 (recheck)
     - 2.0 fails up to k = 6, 13, 20 with 0, 1, 2 ahead; pass
   * - M-04
     - A completion ACK leaves ahead of a repeated ACK that waited longer,
       and a repeated ACK of a header accepted within 6 cycles of a payload
       end leaves ahead of the end's ACK (REQ-RP-01).
     - low
     - The repeated ACK of a cycle goes first. An end waits only for
       headers accepted more than 10 cycles before it, and a header stands
       in C3 until the ACKs of ends 3 or more cycles older are taken. The
       reference checks ACK order across messages.
     - TC-RS-18, TC-RS-19; random and backpressure runs
     - 2.0 fails both, and random seeds 1 to 6; pass
   * - M-05
     - Pulled data or a first packet sent again 2 or 3 cycles after a meet,
       or one cycle after a take by a rechecking receive, finds the message
       restarted (REQ-MT-08, REQ-MT-09, REQ-RS-04).
     - low
     - The pull wait counts a meet in P4 and rechecks in P0 to P4.
     - TC-MT-22
     - 2.0 fails 12 of 14; pass
   * - M-06
     - The 8-bit window base wraps past psn 255, so late packets of a
       message of 256 packets are placed a second time (REQ-RS-03,
       REQ-RS-09).
     - medium
     - 9-bit base in the spare bits of ``u_rs_lo``.
     - TC-RS-20
     - 2.0 fails; pass
   * - M-07
     - With 8 receives waiting, a receive of an empty bucket is accepted and
       held for as long as no header lets a waiting receive leave, with
       every later receive behind it (REQ-PI-01, REQ-MT-05).
     - high
     - Only a receive that may need a queue place waits for room. The
       posted table has a third read port of its valid flops for the head
       of the skid buffer.
     - TC-OV-37 (``+test=room``)
     - 2.0 fails 3 of 3; pass
   * - M-08
     - A receive waits in the overflow queue beside a free way of its bucket
       when it joined after the bucket's trigger, or when a recheck that
       pulled left free the way it was triggered for (REQ-MT-06).
     - medium
     - A joining receive that sees a free way enters with its trigger set,
       and a recheck that pulls beside a free way triggers the bucket.
     - TC-OV-38
     - 2.0 fails 3 of 3; pass
   * - M-09
     - REQ-MT-06 gave 8 cycles from the admitting cycle for every admitted
       receive, but the queue admits a bucket's receives one at a time,
       about 7 cycles apart.
     - low
     - The window counts from the later of the admitting cycle and the
       cycle from which the receive admitted before it is seen; both
       references follow it.
     - TC-OV-39
     - pass on both RTLs (hit from s = 7, 14, 21, 28); the 2.0 reference
       fails it
   * - M-10
     - A receive that joins the overflow queue while a first packet of its
       key, accepted 2 or 3 cycles after it, passes C3 is missed by the
       store pull of M-03, whose key vectors do not yet hold it. The header
       keeps its way until a recheck pulls it 15 to 22 cycles later, so a
       first packet behind it is refused, its pulled data is dropped and
       its PULL leaves late (REQ-MT-06, REQ-MT-08).
     - medium
     - A receive written into the queue counts for the header in C3 in that
       cycle, and one that would leave P4 for the queue while the header
       moves to C4 stands a cycle and meets it; the pull wait counts that
       receive.
     - TC-OV-41 (``+test=store_pull``)
     - eb0f615 fails 24 of 24; pass
   * - M-11
     - The header lane's PULL register (a PULL sent again, or a store
       pulled by a waiting receive) always went before a pull waiting in
       P4, so behind a stalled port it overtook PULLs caused up to 31
       cycles earlier (REQ-RP-01).
     - low
     - The two producers leave in the order of their causes, from the
       header count of the register's PULL and the cause order kept in P4.
     - TC-RS-21 (``+test=responses``, also in ``messages``)
     - eb0f615 fails 6 of 6; pass
   * - M-12
     - A receive standing in P4 kept the registered flag that an older
       waiting receive had its key after that receive left by a pull at a
       store, so it met the key's next first packet and joined the queue
       behind a receive of another key instead of pulling. The header kept
       its way until a recheck pulled it, so a first packet behind it was
       refused, its pulled data dropped and its PULL late (REQ-MT-06,
       REQ-MT-08). The store pull's own flag counted a receive leaving its
       slot as the header moved to C4.
     - low
     - The flag is kept as a vector of slots whose bits clear as receives
       leave, and the store pull's flag leaves out a receive that leaves as
       the header moves to C4 or in its C4 cycle.
     - TC-OV-43 (``+test=store_pull``)
     - 30994f1 fails 16 of 16; pass
   * - M-13
     - A receive in P4 that met a header at its store had a cause earlier
       than the header lane's PULL register, so the register waited for it
       while an older header of its bucket held the receive (REQ-PI-01).
       That header stood in C3 waiting for the register, so the header lane
       stopped for good: no header was decided and no response left
       (REQ-HI-02, REQ-MT-09).
     - high
     - The register does not wait for a receive that an older header
       holds; by REQ-RP-01 that receive's cause is the end of its hold.
     - TC-RS-22 (``+test=responses``, also in ``messages``)
     - 7f61d7b fails 11 of 11; pass
