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
       the cross-domain reset synchronisers ``u_sync_core_rst_fab`` (core
       reset on ``fab_clk``) and ``u_sync_fab_rst_core`` (fabric reset on
       ``core_clk``), each a ``tme_reset_sync`` on the raw pin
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

Match complex units
-------------------

The four units of the match complex under ``tme`` are wired to each other by
nets that carry the same name as the ports on both sides, so the top declares
one net per port name below and connects by name. Bundles use the packed types
of ``tme_pkg`` (``hdr_op_t``, ``post_op_t``, ``rs_view_t``). ``clk`` is
``core_clk`` and ``rst`` the synchronised core reset on every unit; ``u_match``
and ``u_ptab`` take the parameter ``PT_WAYS``.

.. list-table::
   :header-rows: 1

   * - Port
     - Driver
     - Readers
     - Meaning
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data[255:0]``
     - top ports
     - ``u_hdr_in``
     - header interface
   * - ``hdr_dec_valid``, ``hdr_dec_drop``
     - ``u_match``
     - top ports
     - the C4 decision register (equal to ``dec_valid``, ``dec_drop``)
   * - ``post_valid``, ``post_ready``, ``post_data[127:0]``
     - top ports
     - ``u_post_in``
     - posted receive interface
   * - ``cfg_enable``, ``cfg_hash_seed[7:0]``
     - ``u_regs``
     - ``u_hdr_in``, ``u_post_in``
     - configuration
   * - ``hdr_hold``
     - ``u_stage``
     - ``u_hdr_in``
     - no more headers accepted
   * - ``hdr_seq[7:0]``
     - ``u_hdr_in``
     - ``u_post_in``, ``u_resume``
     - count of accepted headers (acceptance order of posted receives and
       of payload ends)
   * - ``hdr_c0_valid``, ``hdr_c0_seq[7:0]``
     - ``u_hdr_in``
     - ``u_match``
     - oldest header waiting in the skid buffer
   * - ``hdr_c1_valid``, ``hdr_c1_op`` (``hdr_op_t``)
     - ``u_hdr_in``
     - ``u_match``
     - decoded header in C1 (hash, class, protocol check)
   * - ``hdr_c1_take``
     - ``u_match``
     - ``u_hdr_in``
     - C1 moves to C2 in this cycle
   * - ``post_p0_valid``, ``post_p0_op`` (``post_op_t``)
     - ``u_post_in``
     - ``u_match``
     - next receive for the post lane (new, or a waiting one that rechecks)
   * - ``post_p0_take``
     - ``u_match``
     - ``u_post_in``
     - the post lane takes it in this cycle
   * - ``post_skid_valid[1:0]``, ``post_skid_bucket``, ``post_skid_hseq``
     - ``u_post_in``
     - ``u_match``
     - receives in the skid buffer, for the header lane's pull wait; a head
       held for room in the overflow queue and the entry behind it are left
       out once no header accepted before the head is undecided
   * - ``post_skid_cleared[1:0]``, ``post_skid_stored``
     - ``u_match``
     - ``u_post_in``
     - the header in C4 frees a way, or stores an unexpected way, of each
       skid entry's bucket, and was accepted after the receive
   * - ``post_p0_later[2:0]``, ``post_p0_stored``
     - ``u_post_in``
     - ``u_match``
     - bucket events of later headers seen by the P0 receive in the skid
       buffer, and the unexpected ways that later headers stored
   * - ``post_p0_free[2:0]``
     - ``u_match``
     - ``u_post_in``
     - free posted ways of the bucket of the receive offered to P0, from the
       third read port of the valid flops in ``u_ptab``; a way cleared in C4
       in the same cycle counts as free
   * - ``post_leave_valid``, ``post_leave_bucket[7:0]``,
       ``post_leave_pull``, ``post_leave_way``, ``post_leave_seq[7:0]``
     - ``u_match``
     - ``u_post_in``
     - registered; a lookup in P4 pulled in the cycle before, with the
       unexpected way it pulled, or a header took the insert in P4 or was
       pulled at its store in C4 by a waiting receive, with that header's
       order (Fullness in acceptance order)
   * - ``post_query_bucket[7:0]``, ``post_query_probe``,
       ``post_query_slot[2:0]``
     - ``u_match``
     - ``u_post_in``
     - bucket of the receive in P4, and its overflow slot if it is waiting
   * - ``post_query_leave``
     - ``u_match``
     - ``u_post_in``
     - the waiting receive in P4 resolves now and leaves its slot (pulled,
       inserted or taken)
   * - ``post_query_waiting``
     - ``u_post_in``
     - ``u_match``
     - receives of that bucket are waiting (older ones, for a waiting
       receive), leaving out a receive marked dead and one whose removal is
       on its way
   * - ``post_query_count[3:0]``
     - ``u_post_in``
     - ``u_match``
     - how many receives of that bucket are waiting, counted as for
       ``post_query_waiting``
   * - ``post_query_dead``
     - ``u_post_in``
     - ``u_match``
     - the waiting receive whose recheck is in P4 has pulled a header at its
       store, so the recheck resolves without effect
   * - ``post_query_key[79:0]``, ``post_query_append``
     - ``u_match``
     - ``u_post_in``
     - key of the receive in P4, and that it is appended to the queue now
   * - ``post_next_adv``, ``post_next_op`` (``post_op_t``)
     - ``u_match``
     - ``u_post_in``
     - the post lane moves P3 to P4 in this cycle, and the receive in P3
   * - ``post_next_key_older``
     - ``u_post_in``
     - ``u_match``
     - registered each cycle; a receive of the bucket of the receive in P4
       that waited or was being appended when it entered P4, and still
       waits, has that receive's key
   * - ``post_res_valid``, ``post_res_kind[1:0]``, ``post_res_op``
       (``post_op_t``)
     - ``u_match``
     - ``u_post_in``
     - registered; a receive in P4 was resolved: done (0), append to the
       overflow queue (1), stay waiting (2), or append and look up again (3,
       a new receive that joins after its lookup hit, while a way of its
       bucket is free, or in the cycle of a trigger of its bucket)
   * - ``post_res_hit``
     - ``u_match``
     - ``u_post_in``
     - registered with ``post_res_op``; the receive's lookup hit. A new
       receive that joins after a hit owes a pull of its own and is left out
       of the pulls at a store
   * - ``post_res_free``
     - ``u_match``
     - ``u_post_in``
     - registered; a rechecking receive pulled in P4 while a way of its
       bucket was free, so the other waiting receives of the bucket look up
       again
   * - ``post_res_queued``
     - ``u_match``
     - ``u_post_in``
     - registered; the new receive inserted, taken or pulling in P4 counts
       in ``POSTS_QUEUED``, from its bucket's occupancy in acceptance order
   * - ``post_trig_valid``, ``post_trig_bucket[7:0]``
     - ``u_match``
     - ``u_post_in``
     - a header was stored in this bucket (and not pulled at its store), a
       posted way freed in it, or a header took a rechecking receive in P4
       on its way into a free way
   * - ``rs_rd_en``, ``rs_rd_msg[6:0]``
     - ``u_match``
     - ``u_resume``
     - resume-state read of the header leaving C1
   * - ``lane_adv``, ``lane_c2_valid``, ``lane_c2_msg[6:0]``,
       ``lane_c3_valid``, ``lane_c3_op`` (``hdr_op_t``)
     - ``u_match``
     - ``u_resume``, ``u_post_in`` (``lane_adv``)
     - header lane moves C2 to C3 to C4; the headers in C2 and C3
   * - ``lane_post_wait``
     - ``u_match``
     - ``u_resume``
     - a receive of the C3 header's bucket may still pull: a new receive
       accepted no later than the header, a recheck that entered P0 no
       later than it, or a recheck in P4 that will pull (from registers, see
       Pulls and the header lane)
   * - ``rs_view`` (``rs_view_t``)
     - ``u_resume``
     - ``u_match``
     - packet rule of the header in C3, response it repeats, buffer
       address, repeated ACK count, free in-flight entry, hold in C3 and
       whether the hold waits for a pull
   * - ``match_outcome[1:0]``, ``match_addr[47:0]``
     - ``u_match``
     - ``u_resume``
     - posted-table result of a first packet in C3 (hit, store, refuse) and
       the hit receive's address
   * - ``pull_upd_valid``, ``pull_upd_msg[6:0]``, ``pull_upd_gen[3:0]``,
       ``pull_upd_addr[47:0]``
     - ``u_match``
     - ``u_resume``
     - a posted receive hit a stored header: message pulling, buffer
       address; from P4, or from C4 when a waiting receive pulls the header
       stored there
   * - ``store_c2_key[79:0]``, ``store_c3_key[79:0]``
     - ``u_match``
     - ``u_post_in``
     - keys of the headers in C2 and C3
   * - ``store_c3_waiting``
     - ``u_post_in``
     - ``u_match``
     - a waiting receive has the key of the header in C3 (registered match
       vector)
   * - ``store_c4_hit``, ``store_c4_addr[47:0]``
     - ``u_post_in``
     - ``u_match``
     - a waiting receive still has the key of the header in C4, and the
       buffer address of the oldest such receive
   * - ``store_take``
     - ``u_match``
     - ``u_post_in``
     - that receive pulls the header in C4 at its store and leaves the
       queue, or is marked dead while its recheck is in the post lane
   * - ``rs_inflight_count[4:0]``
     - ``u_resume``
     - ``u_match``
     - in-flight entries in use (REQ-RS-12)
   * - ``dec_*``, ``ackd_*``, ``rst_*``, ``pull_*``
     - ``u_match``
     - ``u_stage``, ``u_rsp``
     - below
   * - ``end_valid``, ``end_id[3:0]``, ``end_good``, ``ackc_*``
     - ``u_stage``, ``u_resume``
     - ``u_resume``, ``u_rsp``
     - below
   * - ``ev_hdr_accepted``; ``ev_posts_accepted``, ``ev_posts_queued``;
       ``ev_hdr_forwarded``, ``ev_hdr_dropped``, ``ev_duplicates``,
       ``ev_outside_window``, ``ev_late_originals``, ``ev_out_of_state``,
       ``ev_protocol_errors``, ``ev_ux_stored``, ``ev_retry_refused``,
       ``ev_pulls``
     - ``u_hdr_in``; ``u_post_in``; ``u_match``
     - ``u_regs``
     - event pulses 0, 10, 11, 1 to 9 and 12 of the counter table

The posted-table macros are ``u_match/u_ptab/u_pt_way0`` to ``u_pt_way2`` and,
for ``PT_WAYS`` above 3, ``u_match/u_ptab/g_way3/u_pt_way3`` and so on. The
unexpected-store macros are ``u_match/u_uxs/u_ux_way0`` and ``u_ux_way1``, the
resume-state macros ``u_resume/u_rs_lo`` and ``u_resume/u_rs_hi``.

Resume state
------------

``u_resume`` gives the packet rule of the header in C3. The state and
generation of every message are in flops. The record (bytes placed, window
base, bitmap) comes from ``u_rs_lo``, read in C1 and corrected by the last
write, unless the message has packets in flight. Such a message keeps its
record in one of 16 in-flight records (slots) in flops, with a count of its
packets in flight, and the slot is written back to ``u_rs_lo`` when the
last of them ends. The header in C3 sees the slot record as it was
written at the end of the cycle before.

Payload ends
~~~~~~~~~~~~

An end from staging waits in a 16-entry queue until every header accepted
more than 10 cycles before its arrival has left C3 (or less long when the
in-flight entries run short), and then goes through three stages. Headers
accepted later may see the end or not (REQ-RS-13). A header stands in C3
until the ACKs of the good ends that arrived 3 or more cycles before its
acceptance have been taken by the response generator, so that its repeated
ACK never passes an ACK whose cause is more than 8 cycles earlier. The
hold is registered for the header that enters C3 next, and applies to
every header, to keep the packet rule off the lane's advance.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Work
   * - end
     - ``end_id_q``, ``end_good_q``, ``end_slot_q``
     - reads the in-flight entry and picks the record of its slot, which
       was looked up at the release
   * - place
     - ``place_rec_in``
     - sets the packet's bit (psn mod 32) and adds its bytes, on a good end
   * - completion
     - ``comp_rec_in``, ``comp_turned``
     - advances the base over the run of set bits and clears them, writes
       the slot record and count, queues the ACK, and writes ``u_rs_lo``
       and frees the slot after the last packet in flight

The end stage takes the record of its slot from the place stage when the
end just ahead is of the same slot, else from the completion stage, else
from the slot. A record taken from the place stage has not had the advance
that the completion stage makes in the same cycle for the end two ahead.
When both stages hold the slot, the end stage therefore takes the placed
record with that advance merged in, which is the completion stage's new
base and the placed bitmap less the bits that the base moved over. Ends of
one slot on consecutive cycles thus always place onto a current base.
Without the merge they would keep the base of the first of them, and a
packet 32 psns past that base would land on a bit still set for an earlier
packet, so the base would stop short.

The merge puts one AND on the completion stage's path into
``place_rec_in``, which that stage already drives when it alone holds the
slot. The place stage and the advance (a five-level prefix AND, a rotation
and a 9-bit add) are unchanged. An end is placed at least four cycles
after its header left C3, and its record then holds every advance up to
the cycle before, which covers every advance that the header saw.

Pulls and the header lane
~~~~~~~~~~~~~~~~~~~~~~~~~

The post lane looks a receive up in P3 and writes its pull in P4, two
cycles after a header accepted in the same cycle is in C3. ``u_match``
therefore sets ``lane_post_wait`` while a receive of the C3 header's bucket
may still pull:

* a new receive accepted no later than the header, in the skid buffer, in
  P0 to P3, or in P4 with a pull not yet made, which includes a receive
  that meets a header stored in C4 (``p4_convert``) and pulls in the next
  cycle, and one that stands to meet the header going to C4
  (``enter_wait``)
* a recheck in P0 to P3 that entered P0 no later than the header's
  acceptance
* a recheck in P4 that will pull, whatever its order, because a recheck
  takes its order only at P0 and nothing ahead of P4 can hold it

``u_post_in`` shows both skid entries (``post_skid_*``), because a receive
can sit behind another in the skid buffer while the post lane is held. A
head held for room in the overflow queue, and the entry behind it, are left
out once no header accepted before the head is undecided (``room_firm_q``).
From then on only a decision can release them, so a wait for them would
never end. The flag is formed from registers for the header that will be
in C3 in the next cycle, with its own copy of that header's bucket and
order, so that it adds no compare to the lane's advance. ``u_resume``
holds the header in C3 on the flag when a pull would change its rule,
which is pulled data or a first packet of a restarted message with the
message's generation (``rs_view.pull_wait``). The header then sees the
pull through its C3 state registers in the cycle after the pull is
written.

A first packet that its full unexpected bucket would refuse waits on the
same flag in ``u_match`` (``ux_wait``), because in acceptance order the
pull frees a way first (REQ-MT-04). The valid bits of the C3 bucket are
read from ``u_uxs`` in C2 (its ``hdr_bucket`` is the C2 bucket) and kept
in ``c3_uxv_q``, up to date with the stores of C4 and the pulls of P4,
which keeps the 256:1 valid mux off the lane's advance. A way that P4
pulls in the current cycle counts as free for the C3 header. While the
header waits, every insert written into its bucket also replaces its copy
of that way (``c3_way_data_q``), so it is matched against every receive
inserted before its decision.

A receive that missed can be in P4 ahead of the one that pulls, and its
insert normally needs the header lane to move. While a header waits for a
pull, we let such an insert go in the held lane instead, so the wait always
ends. Two rules make that safe:

* Pulled data waiting for a pull is never matched, and a first packet
  waiting before a refusal takes every insert into its copy of the bucket,
  so only the header in C2 limits these inserts. A header allows for two
  inserts between its read and C3 and the moving lane gives it at most one.
  When a second one comes during the wait, ``reread_q`` reads the C2
  header's bucket again in the next cycle and the insert goes in that cycle.
  The C1 header takes no read in that cycle, and it has no write because the
  insert was held in the cycle before. The count then starts over from the
  new read.
* The order checks of the moving lane are skipped. Every header behind the
  waiting one is younger than a new receive ahead of the pulling receive.
  A rechecking receive takes a way freed by a header that has already been
  decided, so every header still in the lane was accepted after that
  header and may hit the new entry (REQ-MT-06).

The opposite case needs a hold in the post lane. A header that stands in
C1 to C3 behind a held header lane reads the message state late, so a
younger receive that pulled meanwhile would change its rule. A new
receive in P4 therefore makes its pull only once no header of its bucket
accepted before it is left in C1 to C3, and no header accepted before it
waits in the header skid buffer (``pull_hold_q``). The flag is registered
for the receive that will be in P4, from the headers in place now. A
header that enters the lane later is younger than that receive.

Order between receives and headers rests on ``hseq``, the 8-bit count of
headers accepted before a receive, compared modulo 256. A receive held in
the skid buffer or in P1 to P4 has its count pulled up each cycle to at
most 64 below the current count, so that it stays older than every header
in the lane however long it is held. Without that, a receive held in P4
behind a full pull queue while 128 headers passed would look younger than
its own pulled data, which would then not wait for it.

Stores pulled by a waiting receive
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In acceptance order a first packet stored while a receive of its key waits
is pulled at once by that receive's recheck. The queue would send the
recheck only several cycles later, one receive of the bucket at a time,
so the receive pulls the header in C4 instead, at its store:

* ``u_post_in`` compares the key of the header in C2 with every waiting
  receive and keeps the match vectors for C3 and C4 (``c3_key_q``,
  ``c4_key_q``), updated as receives join. A receive that joined after its
  own lookup hit owes a pull of a header of its own and is left out
  (``slot_owe_q``).
* A header in C3 that will be stored while a waiting receive has its key
  (``store_c3_waiting``) sets ``c4_spull_q``. A receive that leaves its
  slot as the header moves to C4, or in the C4 cycle by its resolution from
  P4 (``post_query_leave``), does not count, so ``c4_spull_q`` holds only
  when a receive still waits in C4. In C4 the oldest such receive pulls it
  (``c4_spull``, ``store_take``). The header
  keeps its RESTART-WAIT and its ``UX_STORED`` count but is not written to
  the unexpected store and raises no trigger. The PULL leaves through the
  repeated-PULL register, and ``pull_upd_*`` come from C4.
* The header behind stands one cycle in C3, so that it reads the pull
  through its state registers and the repeated-PULL register is free for
  the pull. A receive in P4 does not convert beside such a store.
* A receive whose recheck is in the post lane when it pulls stays in its
  slot, marked dead (``slot_dead_q``), so that the recheck finds the slot.
  The recheck resolves in P4 without effect (``post_query_dead``).

A receive that enters the queue while a first packet of its key passes C3
and C4 must still take that header, since it was accepted first. The key
vectors are loaded as the header moves, so two timings need more:

* A receive written into the queue while the header is in C3 (``append``
  in ``u_post_in``) counts for ``store_c3_waiting`` in that cycle by its
  own key, and its bit reaches ``c4_key_q`` as the header moves on.
* A new receive that would enter the queue from P4 while the header moves
  from C3 to C4 stands one more cycle in P4 (``enter_wait``). It then
  meets the header in C4 (``p4_convert``), or joins the queue behind an
  older waiting receive that pulls the header there.

A new receive whose lookup hits, or that meets a header stored in C4,
while receives of its bucket wait pulls at once, as acceptance order gives.
It joins them instead, and is looked up from the queue, when an older
waiting receive has its key and so owns the header. ``u_post_in`` compares
the key of the receive in P3 with the waiting receives, the receive being
appended and the one appending from P4, all older than it, and keeps the
result for P4 as a vector of slots (``key_older_q``), so that the compare
stays off P4's decision. A slot's bit clears as its receive leaves, by a
pull at a store or by its recheck, and ``post_next_key_older`` is the
registered OR of the vector, so a receive that stands in P4 while the older
receives of its key leave pulls at once. A receive that pulls at once beside waiting receives is
counted in ``POSTS_QUEUED`` as one that joins them (Fullness in
acceptance order).

Order of PULLs
~~~~~~~~~~~~~~

PULLs come from two producers: P4, for a receive's own lookup or a header
that it met, and the repeated-PULL register of the header lane, for a PULL
sent again or a waiting receive's pull at a store. They leave in the order
of their causes (REQ-RP-01). The register keeps the count of its header
(``pull_again_seq``), and P4 keeps the order of its PULL's cause
(``p4_cause_q``), which is the receive's ``hseq`` or the count of the
header that it met, pulled up like ``hseq``. While P4 holds a hit whose
cause is no later than the register's (``p4_first``), the register waits,
and with it the header lane, also in a cycle in which a first-packet write
or a store pull in C4 keeps the receive from pulling. It does not wait for a
receive that an older header of its bucket holds (REQ-PI-01,
``pull_hold_q``): that header may stand in C3 behind the register, and the
receive's cause is then the end of its hold + 3, after the register's. A
receive that joins or yields leaves P4 at once. So nothing that the register
waits for waits on the header lane.

Rechecks of waiting receives
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A waiting receive looks up again when its slot's trigger bit
(``slot_trig_q``) is set. ``post_trig_valid`` sets the bit of every waiting
receive of its bucket. It fires in C4 for three events:

* a header frees a posted way (``c4_pt_clear``)
* a header is stored in the unexpected store and not pulled at its store
  (``c4_store``)
* a first packet takes a rechecking receive in P4 on its way into a free
  way (``p4_taken`` with ``p4_op_q.probe``), which leaves that way free

A rechecking receive that pulls in P4 while a way of its bucket is free
sets the bits of the other waiting receives of its bucket one cycle later
(``post_res_free``), because the way that its trigger was for is still
free. The queue chooses the oldest slot with its bit set one cycle ahead
and sends the receives of one bucket down the post lane one at a time. A
trigger of the chosen bucket cancels the registered choice, so the next
choice starts again from the oldest. A new receive that joins in P4 enters
with its bit set (``RES_RECHECK``) when its lookup hit, when a trigger of
its bucket comes in that cycle, or when a way of its bucket is free, whose
trigger came before it joined. No receive is thus left waiting beside a
free way.

A trigger cancels only the choice after it, so a recheck can take P0 in
the cycle of a store or while a store follows it down the lane. A header
stored then belongs to the older receives of the bucket, which have not yet
looked up since the store. Each stage from P1 to P4 therefore keeps the
unexpected ways of its bucket stored from its P0 cycle on (``p1_fresh_q``
to ``p4_fresh_q``, that cycle included). A recheck with an older receive
of its bucket waiting (``post_query_waiting``) neither converts beside a
store in P4 nor pulls a hit in such a way (``p4_yield``). It stays in the
queue (``RES_STAY``) with the bit that the store set, and the restart from
the oldest decides who takes the header (REQ-MT-06). A yield leaves the
bucket's occupancy as it was. The mask is kept by bucket, not by
key, so a header of another key in the bucket costs at most one more round
of rechecks.

The queue admits the waiting receives of a bucket one every 7 cycles, so
the window of REQ-MT-06 for a receive admitted behind another one counts
from the cycle from which that one is seen. A receive that a trigger
admits is chosen in the cycle after the trigger and looks up one cycle
later, unless something holds its choice back, and each cycle of delay
moves its admitting cycle on by one:

* a trigger of its bucket in the cycle of the choice cancels it, so
  header events of the bucket on consecutive cycles delay it to the cycle
  after the last of them;
* a lookup of another receive of its bucket on its way keeps the bucket
  busy up to the cycle in which its resolution reaches the queue, one
  cycle after P4. A lookup chosen in the cycle before the trigger is in P4
  in the fourth cycle after the trigger, so the choice comes 5 cycles
  late;
* an older receive of another bucket ready in the same cycle is chosen
  first, one a cycle, and an older receive of its own bucket looks up
  first, 7 cycles for each;
* a lookup offered to P0 while the post lane stands is dropped and chosen
  again, and once in the lane it stands with it, for instance for a cycle
  behind each lookup ahead of it that resolves in P4 without a pull.

Room in the overflow queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 8 places of the queue are shared by all buckets, and only a new
receive that may need one waits for room in the skid buffer: receives of
its bucket wait, a new receive of its bucket is ahead of it, or every
posted way of its bucket was taken at its acceptance. For the last test
``u_ptab`` has a third read port of its valid flops, for the bucket of the
receive offered to P0, and ``u_match`` returns the free ways
(``post_p0_free``), with a way cleared in C4 counted as free. The head
entry's count of later bucket events (``skid_later_q`` and this cycle's
events) is added back, so a way freed by a later header does not count.

Each receive that may need a place reserves one from P0 until it resolves
in P4. The need bits travel through the lane as a FIFO in lane order
(``lane_need_q``), with their count in ``lane_need_count_q``. The head
waits (``room_hold_q``) while the queue and the reserved places leave no
place for it. The flag is registered for the head of the next cycle. The
bucket of a new head is read only once it is the head, so a new head
counts as needing a place for one cycle, and so does every head while a
recheck holds P0. While the queue is full in this sense, a receive that
becomes the head therefore leaves one cycle later than it otherwise
would, and the receive behind a held one leaves up to 3 cycles after it.

Fullness in acceptance order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new receive decides in P4 between insert, pull and queue, at least four
cycles after its acceptance. By then a header accepted after the receive
may have freed a way of its bucket, let a waiting receive leave, or stored
a first packet of its key, so the table and the queue can show more room
than the bucket had at the receive's acceptance. The receive may use that
room at once, since the queue would let it through, but ``POSTS_QUEUED``
must count it as in acceptance order (REQ-RG-06). P4 therefore rebuilds the
bucket's occupancy at the receive's acceptance (below), and the holds of
this section make sure that every header accepted before the receive has
decided by then.

The opposite case is a way freed by a header accepted before the receive.
That header normally reaches C4 before the receive reaches P4, but a held
header lane (a full restart queue, or pulled data waiting in C3 for a pull)
can keep it in C1 to C3 while the post lane moves on. A new receive whose
bucket shows no free way, and whose bucket has no receives waiting, therefore
goes to the queue only once ``pull_hold_q`` is low, the same flag that holds
a pull (``queue_hold``). Until then it waits in P4 and holds the post lane.
When the older header frees its way in C4, the receive sees the way free
and is inserted, and ``post_res_queued`` stays low because the freeing
header is older. When the older header frees nothing, the receive is queued
and counted in the cycle after it passes C3. The wait cannot deadlock, as
the header lane waits only for receives accepted, and rechecks started, no
later than its header, or for a recheck in P4, and those are ahead of the
waiting receive in the post lane. Rechecking receives are not held.

A new receive whose bucket has receives waiting joins them in P4, or pulls
beside them, and the same older header can make that wrong. When it stores a
first packet of a waiting receive's key or frees a way, the waiting receive
leaves at that store or by its recheck, and in acceptance order the new
receive then finds nothing waiting and room in the bucket. The recheck runs
in the post lane itself, so a hold in P4 would keep it out, and the new
receive is held in the skid buffer instead, where rechecks take P0 first.
``skid_hold_q`` holds an entry while its bucket has receives waiting, or new
receives ahead of it in P1 to P4 or at the head of the skid buffer
(``post_skid_ahead``), which may yet be queued, and either a header accepted
before it, of its bucket or in the header skid buffer, is undecided
(``post_skid_older``) or a recheck of its bucket is due (a waiting slot with
its trigger set, a trigger now, a recheck that pulls beside a free way now,
or an append with a recheck now). The flag is registered for each entry and
selected by the read pointer, so it enters ``post_p0_valid`` at the last
gate and leaves the operation's select alone. The bucket of an entry written
in the current cycle is not yet stored, so that entry is held for one cycle
while any receive waits and a header is before C4 or a recheck is due, and
while a new receive ahead of it has a header of its own bucket before C4
(``post_lane_hazard``). A held entry still counts for the header lane's pull
wait (REQ-MT-09). The hold cannot deadlock: every header it waits for is
older than the held receive and waits only for older receives and rechecks,
which are ahead of it, and the rechecks it waits for pass it at P0.

The holds let every header accepted before a new receive decide before the
receive does, and the rechecks that those headers start pass it at P0. In
P4 the ways taken and the receives waiting therefore show acceptance order
up to the receive, less what later headers have done since. Each later
header lowers the bucket's occupancy (ways taken plus receives waiting) by
at most one, and the post lane sees each such step as one event of the
bucket:

.. list-table::
   :header-rows: 1

   * - Event
     - Seen as
   * - a later header frees a way
     - the C4 clear, with the header's order
   * - a lookup in P4 pulls a header that a later header stored (a
       recheck, a new receive's own lookup, or a meet)
     - ``leave_q`` with ``leave_pull_q`` and the unexpected way pulled,
       judged against the stage's mask of ways stored by later headers
       (``skid_stored_q``, ``p1_stored_q`` to ``p4_stored_q``)
   * - a later header takes an insert in P4 (``p4_taken``)
     - ``leave_q`` with the taking header's order (``leave_seq_q``)
   * - a waiting receive pulls a later header at its store (``c4_spull``)
     - ``leave_q`` with that header's order

A waiting receive that takes a freed way changes neither the ways taken
plus the waiting receives, nor the count, so its insert is no event. A way
that a later header stored is only ever stored again by later headers, so
the mask stays right after a pull. Each stage from the skid buffer to P4
counts the events of its bucket (``skid_later_q``, ``p1_later_q`` to
``p4_later_q``), saturating at 7. In P4 the count is added to the valid
ways of the bucket, with a way cleared now left out, and to the receives
of the bucket waiting in the queue, without one whose removal is on its
way (``post_query_count``). The sum is the occupancy at the receive's
acceptance:

.. list-table::
   :header-rows: 1

   * - Outcome in P4
     - ``post_res_queued``
   * - queued or joins waiting receives
     - counted by the append itself
   * - inserted, or taken by a header in P4
     - occupancy of at least ``PT_WAYS`` (``p4_full_then``)
   * - pulls at once, by its own lookup or a meet
     - occupancy above ``PT_WAYS`` (``p4_waited_then``)

The count changes no decision of the lane. It replaces the freed-way masks,
late flags and the registered exit of a waiting receive of the first 2.0
freeze, which rebuilt the bucket from way numbers and lost a count in six
directed cases (TC-OV-24 to TC-OV-26). The pull and take events are
registered (``leave_q``), so that the P4 decision stays off the stage
counts; the receive that follows a pull into P4 reads the event there. The
skid buffer judges the same registers in ``u_post_in``
(``post_leave_*``). An entry written in an event's cycle is left out, as
every header that caused the event is older than it.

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
     - a forwarded packet's payload has ended, in forward order; registered,
       three cycles after the last beat's cycle at the port or two cycles
       after ``dec_valid``, whichever is later, once every earlier packet has
       ended
   * - ``end_id[3:0]``
     - stage to resume
     - its in-flight entry
   * - ``end_good``
     - stage to resume
     - 1 when it ended well (REQ-PL-02)
   * - ``hdr_hold``
     - stage to header ingress
     - registered; 1 when 10 or more of the 16 decision entries are in use,
       so that the headers that may already be in the pipeline (6) still
       find an entry

A decision entry is freed when its packet is resolved: dropped and ended, or
forwarded and every chunk committed (or its bad tail discarded). The payload
side also keeps a range entry for each of up to 8 packets whose payload has
started and which are not yet resolved.

Staging to DMA out
------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``cmd_valid``
     - stage to DMA out
     - push of one chunk command, only while ``cmd_room``; the chunk's
       beats are written at the latest at the same edge
   * - ``cmd_start[7:0]``
     - stage to DMA out
     - ring slot of the chunk's first beat, with the wrap bit
   * - ``cmd_beats[3:0]``
     - stage to DMA out
     - 1 to 8
   * - ``cmd_bytes[5:0]``
     - stage to DMA out
     - bytes of the chunk's last beat, 1 to 32 (``dma_tkeep`` bits 0 to n-1)
   * - ``cmd_addr[63:0]``
     - stage to DMA out
     - host address of the chunk's first byte
   * - ``cmd_room``
     - DMA out to stage
     - registered; the 16-entry command queue takes a push in this cycle
   * - ``cmd_idle``
     - DMA out to stage
     - no command queued or being read
   * - ``read_ptr[7:0]``
     - DMA out to stage
     - oldest ring slot not yet read, while not ``cmd_idle``; the stage
       frees slots up to it
   * - ``rd_en``, ``rd_addr[6:0]``
     - DMA out to stage
     - read of the four ``u_ps_*`` macros with the next address, issued in
       the cycle in which the macro output moves to the output register
   * - ``rd_data[255:0]``
     - stage to DMA out
     - macro read data, held while ``rd_en`` is low

Clock gates and crossings of the datapath
-----------------------------------------

The datapath instantiates ``tme_icg`` for three register banks whose enables
come from registers: ``u_stage/u_icg_s1`` (write stage of the ring),
``u_regs/u_icg_hold`` (counter copy on ``core_clk``, loaded at snapshot start)
and ``u_regs/u_icg_shadow`` (counter shadow on ``fab_clk``). Registers whose
load follows an input in the same cycle (``dma_tready``, ``rsp_ready``,
``pl_valid``) use plain enables, because the simulator does not order a gated
clock behind an input that changes on the same edge.

The handshakes of ``u_regs`` cross through ``u_sync_config_request`` and
``u_sync_snapshot_request`` (``fab_clk`` to ``core_clk``) and
``u_sync_config_ack`` and ``u_sync_snapshot_ack`` (back). The held data are
``hold_write_ctrl``, ``hold_write_seed``, ``hold_enable`` and ``hold_seed``
(``fab_clk``, read on ``core_clk`` while the request is seen) and
``snapshot_hold`` (``core_clk``, read on ``fab_clk`` while the acknowledge is
seen).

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

Each signal is the request's prefix and the field name (``ackc_valid``,
``ackc_ready``, ``ackc_src``, ``rst_retry``, ``pull_tag``).
A repeated ACK and a completion ACK in the same cycle leave in that order,
so that a completion ACK never passes a repeated ACK that waits for room.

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
     - match (REQ-RS-04, REQ-RS-06, REQ-RS-14)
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
     - posted ingress (entered the overflow queue, or resolved in P4 as
       counted in acceptance order, ``post_res_queued``)
   * - 12
     - ``PULLS``
     - match (receives that hit a stored header; a PULL repeated for a late
       first packet is not counted)
   * - 13
     - ``BAD_ENDS``
     - stage (forwarded packets that ended badly)
   * - 14
     - ``ACKS_SENT``
     - response generator
   * - 15
     - ``DMA_BEATS``
     - DMA out
