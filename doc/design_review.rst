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
     - TC-MT-02
     - open
   * - DR-02
     - A drop rewound the staging write pointer to the commit pointer and
       threw away a later forwarded packet's beats under DMA back-pressure.
     - high
     - Packet ranges paired in order with decisions; a drop frees only its
       own range; 16 DMA commands.
     - TC-ST-01, TC-ST-02
     - open
   * - DR-03
     - A header miss wrote the single-port unexpected macro in C4 while a
       posted receive read it in C2.
     - high
     - Two-entry write buffer, written in a cycle whose post lane reads
       nothing; posts compare with the buffered entries.
     - TC-MT-03
     - open
   * - DR-04
     - A posted receive that hits a stored header took a header slot:
       0.75 headers a cycle with such a post every fourth cycle.
     - medium
     - Post lane beside the header lane; only inserts take a header slot.
     - TC-WL-01 (``headers_per_cycle``)
     - open
   * - DR-05
     - A post to a full bucket could not be held past the port, and stalling
       ``post_ready`` blocked posts of other buckets into a deadlock.
     - high
     - Fullness decided before entry; overflow queue in posting order; other
       buckets pass.
     - TC-MT-05
     - open
   * - DR-06
     - Bitmap, bytes placed and ACK written at the decision: an errored 4 KB
       packet was acknowledged with 2 KB missing.
     - high
     - Bitmap, bytes and ACK only after a good end; packets in flight in
       flops.
     - TC-RS-03
     - open
   * - DR-07
     - ``fab_rst_n`` alone tore a configuration word; ``core_rst_n`` alone
       stalled the fabric.
     - high
     - Cross-synchronised resets; handshakes return to idle; held data loads
       at request start; ERROR response during core reset.
     - TC-RG-02
     - open
   * - DR-08
     - Resume records in macros without reset: a continuation after a core
       reset wrote into a reclaimed buffer.
     - high
     - Message state in flops with reset; an idle message ignores the macro.
     - TC-RG-03
     - open
   * - DR-09
     - Staging macros under the posted row left 7.4 um for the select logic
       and blocked M4.
     - high
     - Staging and resume macros in an east column; southern strip holds
       logic only.
     - floorplan picture; placement density
     - open
   * - DR-10
     - With every third M7 track reserved, M7 supply straps carried sideways
       current through minimum-width wire.
     - medium
     - M6 straps under the top's M8 straps; M7 only as landings; IR fed at
       the landings.
     - sign-off ``ir``; reserved-track check
     - open
   * - DR-11
     - The outline was sized before scan: a 52% start became 58%.
     - medium
     - Utilization counts the scan-mapped netlist.
     - floorplan report
     - open
   * - DR-12
     - No port gave the parser the decision.
     - high
     - ``hdr_dec_valid`` and ``hdr_dec_drop``; ``decision_cycles`` at the
       ports.
     - every bench run
     - open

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
     - TC-MT-08
     - open
   * - SR-2
     - No state ended a message. A retransmission after a lost ACK either
       matched a second receive or was dropped with no ACK, and the message
       number could not be reused.
     - high
     - Done state that acknowledges duplicates again; a generation in the
       header and the message state; only a first packet of a new generation
       is matched (REQ-RS-01, REQ-RS-05).
     - TC-RS-05
     - open
   * - SR-3
     - Completions read-modify-wrote ``u_rs_lo`` with no read port of their
       own, so two completions lost a bit, and a duplicate racing its
       completion was placed twice.
     - high
     - The low record of a message with packets in flight is held in flops,
       updated by completions and checked in C3, and written back when its
       last packet ends.
     - TC-RS-06
     - open
   * - SR-4
     - A message refused by a full unexpected bucket had no state: either the
       retry was dropped as a late original or late originals were placed.
     - high
     - Retry state with the refused generation; only a first packet of a new
       generation is matched; older packets are dropped (REQ-MT-04,
       REQ-RS-06).
     - TC-MT-07
     - open
   * - SR-5
     - A receive waiting in the overflow queue never met a header that
       arrived while it waited, and the connection hung.
     - high
     - A header stored in a bucket with waiting receives makes them repeat
       their unexpected lookup in posting order (REQ-MT-06).
     - TC-MT-06
     - open
   * - SR-6
     - Eager packets of a message being pulled were placed, and the pulled
       copies were then dropped as duplicates.
     - medium
     - In pulling, only pulled-data packets are placed; eager ones are late
       originals (REQ-RS-03, REQ-RS-04).
     - TC-RS-04
     - open

Raised and settled by the design
--------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Resolution
   * - A beat written and committed into an empty staging ring in the same
       cycle could be read stale from the register file.
     - The read side bypasses the write data on a read of the address being
       written (REQ-ST-03); TC-ST-03.
   * - The depth of the resume-state forward depends on the clock edge at
       which the read address is captured.
     - The record of every message with packets in flight is held in flops
       and checked in C3, so the macro is read only for messages without
       packets in flight (REQ-RS-08); TC-RS-06.
   * - A copy of the first packet of a restarted or pulling message could be
       stored a second time.
     - Only a first packet of an idle message, or of a done or retry message
       with a new generation, is matched (REQ-RS-01); TC-RS-04.

Findings of the project
-----------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Resolution
   * - None yet.
     -
