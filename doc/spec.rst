Tagged-send match engine: specification
=======================================

The engine matches tagged sends arriving from the network against receives
posted by the host, for one 200 Gb/s port of the NIC. Headers arrive from the
packet parser, posted receives from the queue engine. A header that finds its
receive is forwarded and its payload is written to host memory over the DMA
stream. A header that finds none is stored, its eager payload is dropped, and
the sender is told to wait until the receive is posted, when the engine pulls
the message. Every packet is checked against its message's sequence window, so
that retransmissions and late originals are never placed twice.

This document is the plan of record for the implementation. Each binding rule
has an identifier (REQ-xx-nn). The verification plan (``doc/verification.rst``)
maps every identifier to its tests. Bit-level interface details are repeated in
``doc/interface.rst`` where they are seen at the ports.

Definitions
-----------

Key
  The pair (source, tag): 16 + 64 bits.
Bucket
  ``hash(source, tag)``, 8 bits. The posted table and the unexpected store
  share it, so key conflicts are bucket conflicts.
Message
  One of 128 message slots, numbered by the sender (``msg``, 7 bits), with a
  4-bit generation (``gen``) that the sender advances by one for every new use
  of the slot and for every new attempt after a retry request. A ``g`` is newer
  than ``G`` when ``(g - G) mod 16`` is 1 to 7 and older when it is 8 to 15;
  a packet is assumed never to outlive seven generations of its slot.
Packet
  One header and its payload of 1 to 4096 bytes. Packet ``psn`` of a message
  covers message bytes ``psn*4096`` to ``psn*4096 + len - 1``.
Operation
  One entry into the match pipeline: a header, a posted receive (post lane),
  or an insert of a posted receive (header lane).
Acceptance order
  Operations are ordered by the cycle in which their port accepted them. A
  posted receive and a header accepted in the same cycle are ordered with the
  posted receive first. Every outcome is defined by this order (REQ-MT-01).
Utilization
  Standard-cell area of the scan-mapped netlist (each flop at its scan cell's
  area; no fill, tap or decap) over the core area less the macro area.
  Padding is not counted; the placed density with padding is reported beside
  it.
Placed instances
  Standard cells after detailed placement, without fill, tap or decap cells.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - ID
     - Rule
   * - REQ-CK-01
     - ``core_clk`` runs at 900 MHz (1111 ps) and clocks every unit except the
       register block. ``fab_clk`` runs at 400 MHz (2500 ps), asynchronous to
       ``core_clk``, and clocks the AHB-Lite slave and its shadow registers.
   * - REQ-CK-02
     - ``core_rst_n`` and ``fab_rst_n`` are active low and may be asserted
       asynchronously, alone or together. Each is released through a two-flop
       synchroniser in its own domain, and every register uses the
       synchronised reset synchronously. Each reset is also synchronised into
       the other domain.
   * - REQ-CK-03
     - A core reset clears every message state to idle, every valid bit of
       both tables, the overflow queue, the in-flight records, the staging
       ring and all queues. Macro contents are not cleared; a record is
       never used before it is written (REQ-RS-02).
   * - REQ-CK-04
     - No port accepts a transfer while the logic behind it is in reset:
       ``hdr_ready``, ``pl_ready`` and ``post_ready`` are low while the core
       domain is in reset and in the first cycle after it ends; ``dma_tvalid``,
       ``rsp_valid`` and ``hdr_dec_valid`` are low while it is in reset.
   * - REQ-CK-05
     - A fabric reset alone returns the AHB slave to idle and clears the
       configuration shadow to its reset values; the core domain keeps its
       tables, messages and traffic, and keeps its configuration registers.
   * - REQ-CK-06
     - Mode ``func``: both clocks at speed, ``scan_en`` = 0. Mode ``shift``:
       both clocks at 100 MHz, ``scan_en`` = 1. Every flop is a scan flop;
       23 chains on ``core_clk`` and one on ``fab_clk``, stitched by clock
       gate and location.
       The RTL carries ``scan_en``, ``scan_in[23:0]`` and ``scan_out[23:0]``
       with the outputs tied low until the chains are stitched.
   * - REQ-CK-07
     - Clock gates are the kit's integrated clock gate behind the wrapper
       ``tme_icg``, with the test enable on ``scan_en``.

Crossings
~~~~~~~~~

Configuration moves from ``fab_clk`` to ``core_clk``, and counter snapshots
move back, each by a four-phase request and acknowledge handshake through
two-flop synchronisers. The data is held stable in its source domain from the
request until the acknowledge returns; held data registers are not reset and
load only when a request starts.

.. list-table::
   :header-rows: 1

   * - ID
     - Rule
   * - REQ-CD-01
     - While either domain is in reset, both ends of every handshake return
       to idle, and a receiving end ignores requests until both resets have
       ended. A configuration write that is cut by a reset is either applied
       whole or not at all; a torn word never reaches the core.
   * - REQ-CD-02
     - An AHB access to a core-domain register (configuration write, counter
       snapshot) while the core domain is in reset ends with an ERROR
       response (two cycles, ``ahb_hresp`` = 1) after three wait states. Reads of the fabric-side
       identification register are served in any case.
   * - REQ-CD-03
     - Every crossing path is bounded by ``set_max_delay
       -ignore_clock_latency`` of at most 1.111 ns with ``set_false_path
       -hold``.

Clock tree figures
~~~~~~~~~~~~~~~~~~

The figures below are of layout ``margin_x_hold`` (flow of commit 52b3f66,
RTL of commit 1e0eed2). ``make skew`` times its final DEF once for each mode
and corner, with that mode's constraints (``scan_en`` is 0 in ``func`` and
1 in ``shift``), on sign-off's parasitics of the same layout (``make
signoff`` runs it after the sign-off run).

A sink's insertion is its late clock arrival at the slow corner and its
early arrival at the fast corner, derates included. The spread is the
latest less the earliest arrival within one group. The second table gives
report_clock_skew's worst skew between a launch and a capture joined by a
timing path, with uncertainty and CRPR. Hold buffers are counted along each
chain of the hold repair's cells (``hold1``, ``hold2``, ...) that ends at an
input of a sink, by the clock of that sink.

.. Tables written by make skew (scripts/check_clock_skew.tcl, scripts/clock_tree_table.py).

Figures of ``build/tme/final.def`` (sha256 82893730dc8e) in modes func and shift, with sign-off's parasitics
(``parasitics/SS.spef`` and ``parasitics/FF.spef``) of ``sixth_signoff``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Clock pins
     - Mode
     - Corner
     - Insertion (ps)
     - Spread (ps)
   * - ``core_clk``
     - registers
     - 18,719
     - func, shift
     - slow
     - 254.6 to 292.1
     - 37.5
   * - ``core_clk``
     - registers
     - 18,719
     - func, shift
     - fast
     - 121.3 to 147.0
     - 25.7
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - slow
     - 144.6 to 207.9
     - 63.3
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - fast
     - 73.6 to 105.5
     - 31.9
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - slow
     - 269.7 to 288.2
     - 18.5
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - fast
     - 135.6 to 147.4
     - 11.8
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - slow
     - 181.3 to 187.6
     - 6.3
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - fast
     - 80.5 to 92.2
     - 11.7
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - slow
     - 59.0 to 59.0
     - 0.0
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - fast
     - 25.5 to 25.5
     - 0.0

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Earliest early to latest late arrival (ps)
     - Setup skew (ps)
     - Hold skew (ps)
   * - ``core_clk``
     - func, shift
     - slow
     - 211.7 to 292.1
     - 181.5
     - 96.4
   * - ``core_clk``
     - func, shift
     - fast
     - 121.3 to 173.6
     - 123.9
     - 55.4
   * - ``fab_clk``
     - func, shift
     - slow
     - 151.2 to 187.6
     - 203.0
     - 102.2
   * - ``fab_clk``
     - func, shift
     - fast
     - 80.5 to 105.8
     - 151.4
     - 58.4

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Input
     - Inputs with hold buffers
     - Hold buffers
   * - ``core_clk``
     - registers
     - data (D)
     - 864
     - 943
   * - ``core_clk``
     - registers
     - scan input (SI)
     - 913
     - 924
   * - ``core_clk``
     - clock gates
     - any
     - 0
     - 0
   * - ``core_clk``
     - macros
     - inputs
     - 323
     - 335
   * - ``fab_clk``
     - registers
     - data (D)
     - 16
     - 16
   * - ``fab_clk``
     - registers
     - scan input (SI)
     - 42
     - 42
   * - ``fab_clk``
     - clock gates
     - any
     - 0
     - 0
   * - any
     - inside logic, not ending at a sink
     -
     -
     - 28
   * - all
     -
     -
     -
     - 2,288

We read the tables as follows:

* Both modes give the same figures, because ``scan_en`` only sets constants
  in data paths and in the clock gates' test enables.
* The clock gates stand one level above the registers, so they set the
  early end of each clock. At the slow corner the worst path skews are
  those of enable paths into a gate, whose clock pin is reached earlier
  than a register's.
* The macros lie inside the registers' range at the slow corner, and at
  the fast corner the latest stands 0.4 ps after the latest register.
* Of the 2,288 hold buffers, 966 delay a scan input, 959 a register's data
  input and 335 a macro input. About 500 of the data-input buffers were
  added by the flow's input hold lead (``runs/2026-12-21_die_margin.rst``).
  The scan chains keep the flops of one clock gate together (REQ-CK-06),
  so most chain links join flops on one branch of the tree, and the
  buffers that remain stand mainly where a chain steps from one gate's
  group to the next. None stands on a clock-gate enable.

To refresh the tables, run ``make skew`` and replace them with
``build/tme/reports/clock_tree.rst``.

Header interface (west)
-----------------------

``hdr_valid``/``hdr_ready`` carry one 256-bit header descriptor per transfer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``tag``
     - 64-bit tag
   * - 79:64
     - ``src``
     - source identifier
   * - 86:80
     - ``msg``
     - message slot, 0 to 127
   * - 87
     - reserved
     - ignored
   * - 91:88
     - ``gen``
     - generation of the message slot
   * - 93:92
     - ``cls``
     - 0 first eager packet, 1 eager continuation, 2 pulled data, 3 reserved
   * - 95:94
     - reserved
     - ignored
   * - 103:96
     - ``psn``
     - packet sequence number in the message, 0 to 255
   * - 111:104
     - reserved
     - ignored
   * - 124:112
     - ``len``
     - payload length in bytes, 1 to 4096
   * - 127:125
     - reserved
     - ignored
   * - 148:128
     - ``mlen``
     - message length in bytes, 1 to 1,048,576 (value 0 means 1,048,576)
   * - 255:149
     - reserved
     - parser metadata, ignored

.. list-table::
   :header-rows: 1

   * - ID
     - Rule
   * - REQ-HI-01
     - The engine accepts one header a cycle while ``hdr_ready`` is high.
       ``hdr_ready`` is low in cycle t when 10 or more packets decided before
       t are not yet resolved before t. The other 6 of the 16 decision
       entries take the headers that may already be accepted. Packets are
       resolved one a cycle in decision order, each no earlier than the cycle
       after its decision and the second cycle after its last beat: a
       dropped packet in the first cycle so allowed, a forwarded one in the
       first such cycle in which its last chunk has room in the command queue
       (REQ-ST-02) or its bad tail is discarded (REQ-ST-04). A forwarded
       packet's chunks are committed one a cycle from the cycle after its
       decision, so a packet is resolved when its last chunk is committed.
       With no payload
       ending, headers offered every cycle from cycle 0 are taken in cycles
       0 to 13. ``hdr_ready`` is also low while the header skid buffer holds
       two headers that the header lane has not taken (REQ-MT-09, REQ-RS-12),
       after ``CTRL.ENABLE`` is written 0 (REQ-RG-04) and while the core is in
       reset (REQ-CK-04).
   * - REQ-HI-02
     - Every accepted header gets exactly one decision, in acceptance order:
       ``hdr_dec_valid`` high for one cycle with ``hdr_dec_drop`` = 1 for a
       drop and 0 for a forward. There is no ready on the decision.
   * - REQ-HI-03
     - Without contention the decision is given 4 cycles after the accepting
       cycle at the ports (the C4 register drives ``hdr_dec_valid`` and
       ``hdr_dec_drop``), and never more than 8 without contention (FIGURE
       ``decision_cycles``). A held header lane (REQ-MT-09) or a full
       response queue can delay it further.
   * - REQ-HI-04
     - A header with ``cls`` = 3, ``len`` = 0, ``len`` > 4096, or
       ``psn*4096 >= mlen`` is dropped and counted as a protocol error. Its
       payload is still taken and discarded.
   * - REQ-HI-05
     - The bucket is the exclusive OR of the ten bytes of {``src``, ``tag``}
       and the low byte of the ``HASH_SEED`` register.

Payload interface (west)
------------------------

``pl_valid``/``pl_ready`` carry 256-bit beats with ``pl_keep[31:0]`` (byte 0 in
bits 7:0), ``pl_last`` on the last beat of a packet and ``pl_err`` on the last
beat of a packet that the parser found bad. Payloads arrive in the order of
their headers, one per accepted header; a payload may start before, with or
after its header's decision.

.. list-table::
   :header-rows: 1

   * - ID
     - Rule
   * - REQ-PL-01
     - Every beat but the last of a packet has all 32 keep bits set; the last
       has keep bits 0 to n-1 set. A packet's byte count is the sum of its
       keep bits.
   * - REQ-PL-02
     - A packet ends well when its last beat has ``pl_err`` = 0 and its byte
       count equals the header's ``len``. Otherwise it ends badly.
   * - REQ-PL-03
     - ``pl_ready`` falls only when the staging ring has fewer than two free
       beats, when 8 packets whose payload has started are not yet committed
       or freed, while a discarded tail waits until no DMA command is queued
       or being read (REQ-ST-04), or while the core is in reset.

Posted receive interface (north)
--------------------------------

``post_valid``/``post_ready`` carry one 128-bit posted receive descriptor.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``tag``
     - tag to match
   * - 79:64
     - ``src``
     - source to match
   * - 127:80
     - ``addr``
     - host byte address of the receive buffer (48 bits, zero-extended to 64)

.. list-table::
   :header-rows: 1

   * - ID
     - Rule
   * - REQ-PI-01
     - ``post_ready`` falls when the posted skid buffer (2 receives) is
       full, and while the core is in reset. The posted table holds
       ``PT_WAYS`` receives of each bucket, and at most 8 more receives wait
       in the posted overflow queue, which all buckets share (REQ-MT-06). A
       receive leaves the skid buffer for the post lane in the cycle after
       its acceptance, or later when it is held. A receive may need a place
       in the overflow queue when receives of its bucket wait, when a new
       receive of its bucket is ahead of it, or when every posted way of its
       bucket held a receive at its acceptance, counting a header accepted
       before it once that header is decided. Such a receive leaves only
       while the queue has room for it and for every such receive ahead of
       it in the post lane. A receive that needs a ninth place is thus held
       in the skid buffer, and every later receive waits behind it (both are
       held for room), until a header lets a waiting receive leave the
       queue. While the queue has no such room, a receive that reaches the
       head of the skid buffer leaves it one cycle later than it otherwise
       would. A receive also stays while the post lane is held. While receives
       of its bucket wait in the overflow queue, or new receives of its bucket
       are ahead of it in the post lane, it also stays in the skid buffer
       until every header accepted before it, of its bucket or still in the
       header skid buffer, is decided, and until every recheck due in its
       bucket has entered the post lane (REQ-RG-06). It leaves two cycles
       after its acceptance at the earliest while a receive waits and a header
       is before C4 or a recheck is due, and while a new receive ahead of it
       has a header of its bucket before C4. The post lane is held by a full
       pull queue (REQ-RP-02), by a repeated PULL (REQ-RS-04) or the PULL of a
       waiting receive that pulls a header at its store (REQ-MT-06) with an
       earlier cause (REQ-RP-01), by a drain of the full write buffer, for one
       cycle by a new receive bound for the overflow queue while a first
       packet of its key moves from C3 to C4 (REQ-MT-08), by a new receive that hits a stored
       header while a header accepted before it, of its bucket or still in the
       header skid buffer, is not yet decided, by a new receive that misses in
       a full bucket with no receives waiting while such a header is not yet
       decided (REQ-RG-06), and by an insert that waits for its header-lane
       slot. An insert takes a slot in a cycle in which the header lane moves,
       or in which the header in C3 waits for a pull, also before a refusal
       (REQ-MT-09), and never in two cycles running. During such a wait, a
       second insert after the read of the header in C2 waits one more cycle,
       in which that header reads its bucket again. A receive that is inserted
       or queued holds the post lane for one more cycle. A receive that needs
       a ninth place leaves the skid buffer 4 to 8 cycles after the decision
       of the header whose store or freed way lets a waiting receive leave the
       queue, and the receive behind it up to 3 cycles after it, unless
       another hold keeps them longer. A receive held in the post lane by a
       full pull queue moves on in the cycle in which a PULL leaves the
       response port. A header of its key does not find a held receive in the
       posted table (REQ-MT-08). A receive held for room looks up the
       unexpected store only when it leaves the skid buffer. The header lane
       waits for it, and for the receive behind it, only while a header
       accepted before it, of its bucket or still in the header skid buffer,
       is undecided (REQ-MT-09). After that only a decision can end the hold.
   * - REQ-PI-02
     - The receive buffer is taken to hold the whole message; its length is
       not checked.

DMA interface (east)
--------------------

AXI4-Stream, ``dma_tvalid``/``dma_tready``, ``dma_tdata[255:0]``,
``dma_tkeep[31:0]``, ``dma_tlast`` and ``dma_tuser[63:0]``, the host byte
address of the beat's first byte.

.. list-table::
   :header-rows: 1

   * - ID
     - Rule
   * - REQ-DM-01
     - Only bytes of forwarded packets leave, in payload order, each beat with
       the host address ``addr + psn*4096 + 32*beat``. ``dma_tlast`` marks the
       last beat of a DMA command (a chunk, REQ-ST-02).
   * - REQ-DM-02
     - Beats leave back to back while ``dma_tready`` is high and committed
       data is waiting: 230 Gb/s at 900 MHz (FIGURE ``payload_gbps``).
   * - REQ-DM-03
     - ``dma_tvalid`` and the data stay stable until ``dma_tready``.

Response interface (east)
-------------------------

``rsp_valid``/``rsp_ready`` carry one 128-bit response to the transmit
scheduler.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``kind``
     - 1 ACK, 2 RESTART-WAIT, 3 RESTART-RETRY, 4 PULL
   * - 7:4
     - ``gen``
     - generation of the message
   * - 14:8
     - ``msg``
     - message slot
   * - 15
     - reserved
     - 0
   * - 31:16
     - ``src``
     - source of the message
   * - 39:32
     - ``psn``
     - ACK: the packet acknowledged; otherwise 0
   * - 60:40
     - ``count``
     - ACK: bytes placed of the message; PULL: message length in bytes
       (``mlen`` 0 gives 1,048,576); otherwise 0
   * - 63:61
     - reserved
     - 0
   * - 127:64
     - ``tag``
     - PULL: the message's tag; otherwise 0

.. list-table::
   :header-rows: 1

   * - ID
     - Rule
   * - REQ-RP-01
     - Responses of each kind leave in the order of their causes. Between
       kinds, ACK has priority, then PULL, then the two restarts; the order
       between kinds is otherwise free. The cause of an ACK is its payload
       end (cycle T + 1 of REQ-RS-13) or its decision, taken as the
       header's acceptance + 4 also when the header lane holds the header
       (REQ-MT-09). The cause of a PULL is the receive's lookup
       (acceptance + 3) or the store of the header it hits, and a PULL sent
       again (REQ-RS-04) has its decision as its cause, which is a source of
       its own. Such a store or decision is taken in the cycle in which it
       is made: the header's acceptance + 4, or later while the header lane
       holds the header (REQ-MT-09). For a receive that REQ-PI-01 holds, the
       cause of its PULL, also when it meets a header accepted during the
       hold, is its lookup: the cycle in which the hold ends (REQ-MT-08) + 3.
       PULLs of receives that pull at once (REQ-MT-05, REQ-MT-06, REQ-MT-08)
       leave in posting order. Two responses of one kind whose causes are of
       different sources and 8 cycles or less apart may leave in either
       order.
   * - REQ-RP-02
     - A full response queue holds its producer: an ACK queue of 8, a restart
       queue of 4 and a pull queue of 4. The output register holds one
       response beside the queues. The ACK queue takes an ACK only while 6 or
       fewer are queued, so one producer fills 7 places, and a stalled port
       holds 8 completion ACKs with the output register. With the port stalled and no other
       response waiting, five PULLs therefore leave the post lane, and the
       sixth pulling receive holds it. A held producer stalls the header
       lane in C3 (REQ-MT-09); nothing is lost. ``rsp_valid`` and ``rsp_data``
       stay stable until ``rsp_ready``.

Match rules
-----------

Posted table: 256 buckets by ``PT_WAYS`` ways (3 to 6, default 3) of the
128-bit posted descriptor, valid bits and a per-bucket posting order in flops.
Unexpected store: 256 buckets by 2 ways of a 128-bit header record
(``tag``, ``src``, ``msg``, ``gen``, ``mlen``), valid bits and arrival order in
flops, behind a two-entry write buffer.

.. list-table::
   :header-rows: 1

   * - ID
     - Rule
   * - REQ-MT-01
     - Every outcome is as if operations were executed one at a time in
       acceptance order, with the exceptions REQ-MT-06 to REQ-MT-08 and the
       payload-end order of REQ-RS-13.
   * - REQ-MT-02
     - A first packet (``cls`` = 0) of a message whose state is idle, or done
       or retry with another ``gen``, is matched against the posted table of
       its bucket. The oldest valid entry with the same key hits, is
       invalidated, and the packet is forwarded to the entry's address; the
       message becomes placing with the packet's ``gen``.
   * - REQ-MT-03
     - Such a first packet that misses is stored in the unexpected store if a
       way of its bucket is free; its payload is dropped, the message becomes
       restarted, and a RESTART-WAIT response is queued.
   * - REQ-MT-04
     - If both unexpected ways of the bucket are valid, the header is not
       stored; its payload is dropped, the message becomes retry with the
       packet's ``gen``, a RESTART-RETRY response is queued, and the
       event is counted. The sender sends the message again with a new
       ``gen``. When a posted receive accepted in the same cycle pulls a
       header of that bucket, the first packet is either stored or refused
       (the order is free).
   * - REQ-MT-05
     - A posted receive first looks up the unexpected store of its bucket
       (post lane). The oldest valid stored header with the same key hits: it
       is invalidated, its message becomes pulling, the receive's address is
       written as the message's buffer address, and a PULL response is
       queued. A receive that misses is inserted into a free way of its
       bucket as the youngest entry.
   * - REQ-MT-06
     - A receive that misses, and whose bucket has no free way or already has
       receives waiting, enters the posted overflow queue (8 entries, posting
       order); receives of other buckets pass it. While it waits it is not
       visible to headers: a header with its key misses and is stored
       (REQ-MT-03). When a header is stored in a bucket with waiting receives,
       when a way of that bucket frees, and when a header takes a waiting
       receive on its way into a free way, which leaves that way free, the
       waiting receives of that bucket repeat their unexpected-store lookup
       in posting order; the oldest one that misses is inserted if a way is
       free. The queue looks up the receives of a bucket one at a time, and a
       header stored in the bucket restarts these lookups from the oldest. A
       first packet stored while receives with its key wait is instead pulled
       at its store by the oldest of them that did not join after its own
       lookup hit, which frees its unexpected way at once and starts no
       lookups. A receive that joins while a way of its bucket is free, and a
       waiting receive that pulls while one is free, also start these lookups,
       so that no receive is left waiting beside a free way. A receive whose
       own lookup misses while receives of its bucket wait joins them at the
       tail of the queue. One whose lookup hits, or that meets a header
       (REQ-MT-08), pulls at once, unless an older waiting receive has its
       key. It then joins them at the tail and is looked up from there. A
       stored header is thus always taken by the oldest receive with its key.
       A receive that joined after its own lookup hit pulls when the queue
       looks it up, with no header event, and the order of its PULL against
       other PULLs is free. A receive admitted by a freed way is seen by the
       headers accepted 8 or more cycles after the later of its admitting
       cycle and the cycle from which the receive of its bucket admitted
       before it is seen. Before that, a header with its key accepted after
       the header that freed the way may be stored and pulled by it instead.
       The admitting cycle is the cycle in which the header that freed the way
       was accepted. When the header lane held that header (REQ-MT-09), it is
       the fourth cycle before the header's decision. When a full pull queue
       held the post lane in the cycle of that decision (REQ-PI-01), it is the
       cycle in which a PULL frees the pull queue, if that is later. When
       more headers of the bucket free a way or are stored on the cycles
       that follow, each counted at its own admitting cycle, it is the
       admitting cycle of the last of them. While other receives of the
       bucket wait, it is up to 5 cycles later, since the queue looks up one
       receive of a bucket at a time, and headers of the bucket on the
       cycles that follow count from there as before. It is later again by
       one cycle for each cycle in which the queue takes up the lookup of an
       older waiting receive of another bucket first, since it takes up one
       a cycle, the oldest first, by up to 7 cycles for each older receive
       of the bucket looked up first, and by the cycles in which the post
       lane holds the lookup behind the receives ahead of it. This is the
       ordering exception that a full bucket allows: the message is pulled,
       not placed eagerly.
   * - REQ-MT-07
     - A first packet refused by a full unexpected bucket (REQ-MT-04) is not
       seen by later receives; its message is delivered by the sender's next
       attempt. This is the ordering exception that a full unexpected bucket
       allows.
   * - REQ-MT-08
     - A posted receive whose unexpected-store lookup missed, and a header with
       the same key that is stored before the receive's insert, or its entry
       into the overflow queue, is final, meet: the insert or entry is
       cancelled and the receive pulls that header at once, ahead of any later
       receive. When several receives of the key are on their way, the oldest
       one meets the header. A header accepted in the receive's cycle always
       meets it so; one accepted 1 to 7 cycles later either meets it so or
       hits the inserted entry (or finds the receive in the queue, which then
       pulls it, REQ-MT-06); one accepted 8 or more cycles later hits the
       entry. For a receive that REQ-PI-01 holds, the receive's cycle is the
       cycle in which the hold ends: the cycle in which it leaves the skid
       buffer, or in which a PULL frees the pull queue. A header with its key
       accepted while the receive is held always meets it, so the message is
       pulled, not placed eagerly, unless a header of its key is already
       stored. A header that hits an older entry, or that is refused by a
       full unexpected bucket (REQ-MT-04), leaves the receive as it is.

       A receive held for room in the overflow queue whose key hits a stored
       header pulls that header when its hold ends, and the header stays in
       its way until then. A header of the stored message accepted while
       the receive is held finds the message restarted, so pulled data is
       dropped as out of state and a first packet sent again repeats its
       RESTART-WAIT (REQ-RS-04). A first packet of another message with the
       key is stored behind it, or refused when both unexpected ways are
       valid. A header of the stored message accepted 4 to 8 cycles after
       the decision that ends the hold, or later while another hold keeps
       the receive, may find the message restarted or pulling.
   * - REQ-MT-09
     - The header lane stalls as a whole, with its header held in C3, while
       the write buffer has no room for one more header or while the
       repeated-ACK, restart or PULL request of the previous decision is still
       waiting for its queue, a PULL also behind a PULL of the post lane with
       an earlier cause (REQ-RP-01). The header behind a first packet that a waiting
       receive pulls at its store (REQ-MT-06) stands in C3 for one cycle. The
       lane also stalls while the header in C3 waits for a pull: the header is
       pulled data, a first packet of a restarted message with the message's
       generation, or a first packet that a full unexpected bucket would
       refuse, and a posted receive of its bucket, accepted no later than it,
       may still pull. Such a receive may be in the post lane or in the skid
       buffer, also held there for older headers (REQ-PI-01), but not held
       there for room in the overflow queue once every header accepted before
       it is decided. The lane also waits for a waiting receive of the bucket
       that repeats its lookup (REQ-MT-06), when that lookup began no later
       than the header's acceptance, or at any time once it has found a header
       to pull. It also stalls until the ACKs of the good payload ends that
       arrived 3 or more cycles before the header's acceptance have left for
       the response queue (REQ-RP-01). Stalls cost throughput only; outcomes
       stay those of REQ-MT-01.
   * - REQ-MT-10
     - A header of a full bucket-free workload runs at one per cycle; only
       inserts take a header-lane slot. A receive that hits a stored header
       costs no header slot (FIGURE ``headers_per_cycle``).

Message states
--------------

Each of the 128 message slots has a state and a generation in flops with
reset, and a 128-bit record in two register-file macros: ``u_rs_hi`` holds the
buffer address, ``u_rs_lo`` the bytes placed (21 bits), the window base
(9 bits, so that it never wraps within a message of 256 packets) and the
32-packet bitmap. The record of a message with packets in
flight is held in flops (the in-flight records) and written back when its last
packet in flight ends.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - idle
     - never used since reset
   * - placing
     - matched on its first packet; eager packets are placed
   * - restarted
     - stored as unexpected; waiting for a posted receive
   * - pulling
     - a receive hit the stored header; pulled data is placed
   * - done
     - every byte placed and acknowledged; duplicates are acknowledged again
   * - retry
     - refused by a full unexpected bucket; waiting for a new ``gen``

Packet rules, for a header of message ``m``, generation ``g``, class ``c``
and sequence ``p``, where ``S`` and ``G`` are the state and generation of
``m``:

.. list-table::
   :header-rows: 1

   * - ID
     - Case
     - Decision and effect
   * - REQ-RS-01
     - ``c`` first, and ``S`` idle, or ``S`` done or retry with ``g`` newer
       than ``G``
     - matched (REQ-MT-02 to REQ-MT-04)
   * - REQ-RS-02
     - ``S`` idle and ``c`` not first
     - drop, counted as out-of-state; the macro record is not read
   * - REQ-RS-03
     - ``S`` placing and ``c`` eager, or ``S`` pulling and ``c`` pulled, with
       ``g`` = ``G``
     - window check: forward when ``base <= p < base+32``, its bitmap bit is
       clear and ``p`` is not in flight; drop and ACK again when
       ``p < base`` or the bit is set (duplicate); drop without ACK when ``p``
       is in flight; drop and count when ``p >= base+32``
   * - REQ-RS-04
     - ``S`` restarted or pulling, ``c`` eager, ``g`` = ``G``
     - drop, counted as a late original; no state change. A first packet
       (``c`` = 0) queues its response again: RESTART-WAIT when restarted,
       PULL (from the header's fields) when pulling
   * - REQ-RS-05
     - ``S`` done, ``g`` = ``G``
     - drop and ACK again (duplicate after a lost ACK)
   * - REQ-RS-06
     - ``S`` retry, ``g`` = ``G``
     - drop, counted as a late original of the refused attempt; a first
       packet queues RESTART-RETRY again
   * - REQ-RS-07
     - ``S`` placing, restarted or pulling with ``g`` /= ``G``; ``S``
       restarted and ``c`` pulled; ``S`` placing and ``c`` pulled; ``S`` done
       or retry with ``g`` newer than ``G`` and ``c`` not first
     - drop, counted as out-of-state
   * - REQ-RS-14
     - ``S`` done or retry with ``g`` older than ``G``
     - drop, counted as a late original of an earlier attempt or use

.. list-table::
   :header-rows: 1

   * - ID
     - Rule
   * - REQ-RS-08
     - A forwarded packet is entered as in flight. Its bitmap bit, bytes placed
       and ACK are written only when its payload ends well; the ACK carries
       the bytes placed after it. A bad end clears the in-flight entry, sends
       no ACK and is counted; the retransmission is then accepted. An ACK
       sent again (REQ-RS-03, REQ-RS-05) carries the duplicate's ``psn`` and
       the bytes placed at its decision.
   * - REQ-RS-09
     - The window base advances over every set bitmap bit from bit 0, and the
       bitmap shifts with it.
   * - REQ-RS-10
     - When the bytes placed reach the ``mlen`` of the packet that ends, the
       message becomes done.
   * - REQ-RS-11
     - A first packet that ends badly leaves its message placing, so its
       retransmission is not matched again and is placed by the window rule.
   * - REQ-RS-12
     - At most 16 packets are in flight; a header that would exceed this waits
       in C1.
   * - REQ-RS-13
     - A payload end takes effect after the operations accepted in cycle T,
       the later of the cycle of the packet's last beat and the cycle of its
       decision (the fourth cycle after its header was accepted while the
       header lane is not held); a packet ends only once it is decided. For a header of the same message
       accepted 8 cycles or less from T, on either side, or accepted before T
       and decided after it, the order is free: its decision and ACK may be
       those with the end applied or not.

Payload staging
---------------

The staging ring holds 128 beats (4 KB) in four 128x64 register files. Beats
are written as they arrive into the range of their packet. A queue of packet
ranges is paired in order with the decisions.

.. list-table::
   :header-rows: 1

   * - ID
     - Rule
   * - REQ-ST-01
     - Bytes commit only after the match decides forward. A drop frees exactly
       its own packet's range; the write pointer never moves back over a
       later packet.
   * - REQ-ST-02
     - A forwarded packet is committed in chunks of up to 8 beats (256 bytes):
       a chunk ends after 8 beats or at the packet's last beat. Each chunk
       becomes one DMA command. The command queue holds 16 commands, as many
       as the ring has chunks. The DMA side takes the next command out of
       the queue as soon as the current one is read, and it holds two beats
       already read (at the macro output and in the DMA output register),
       which may belong to two earlier commands. Beside the 16 in the queue it
       thus holds up to three commands and two beats, so with ``dma_tready``
       low from the start, 19 one-beat packets are resolved.
   * - REQ-ST-03
     - The DMA side reads the macros with the next read address when a beat
       is taken, so that beats leave back to back (CTU CAN FD IP Core, merge
       request "RX Buffer RAM pipeline"). A chunk's command is queued no
       earlier than the edge that writes its last beat, and the DMA side
       reads only beats of queued commands, so a beat is read at the
       earliest two edges after it is written; a one-beat packet written and
       committed into an empty ring is never read stale.
   * - REQ-ST-04
     - A forwarded packet that ends badly discards its uncommitted tail, and
       does so only when no DMA command is queued or being read; until then
       ``pl_ready`` is low (omap_target: Verification Report, section 2, the
       finding on a write ended right after a complete chunk). With commands
       pending, ``pl_ready`` falls at the latest in the third cycle after the
       last of these: the bad packet's last beat, its decision, the
       resolution of the packet before it and the commit of its own chunks
       ahead of the tail. Beats taken before then are written normally.
       Committed chunks are still written; the retransmission rewrites the
       same host bytes. The chunk that holds the last beat of a bad end is
       part of the tail and is never committed, even when it has 8 beats.
   * - REQ-ST-05
     - A dropped packet's beats never reach the DMA stream. A beat of a
       packet already decided as dropped when the beat is taken is not
       written to the ring and takes no room in it (REQ-PL-03).

Registers (south, AHB-Lite on ``fab_clk``)
------------------------------------------

32-bit AHB-Lite slave, word accesses only (``ahb_hsize`` = 2); a narrower or
unaligned access ends with an ERROR response. Unmapped addresses read 0 and
ignore writes. The map is in ``doc/interface.rst``.

.. list-table::
   :header-rows: 1

   * - ID
     - Rule
   * - REQ-RG-01
     - ``CTRL.ENABLE`` (reset 1) and ``HASH_SEED`` reach the core through
       one configuration handshake; a write completes on the AHB bus only
       when the core has taken it (the slave inserts wait states).
   * - REQ-RG-02
     - A write of 1 to ``SNAPSHOT`` copies every core counter at one core
       cycle into the fabric-side shadow; reads of the counters return the
       shadow. The access completes when the copy is in the shadow.
   * - REQ-RG-03
     - Counters are 32 bits and wrap. A core reset clears them.
   * - REQ-RG-04
     - ``CTRL.ENABLE`` = 0 holds ``hdr_ready`` and ``post_ready`` low after
       the current transfers; traffic already accepted completes.
   * - REQ-RG-05
     - ``HASH_SEED`` may be changed only while both tables are empty.
   * - REQ-RG-06
     - ``PULLS`` counts every posted receive that takes a stored header: by
       its own lookup (REQ-MT-05), by meeting a header (REQ-MT-08) or from the
       overflow queue (REQ-MT-06). A PULL sent again (REQ-RS-04) is not
       counted. ``POSTS_QUEUED`` counts every receive that enters the overflow
       queue, and also a receive that pulls at once while receives of its
       bucket wait (REQ-MT-06). Whether a receive counts is decided by
       acceptance order, in which each header and each receive is handled
       whole, one after another. In that order a new receive counts when
       receives of its bucket are waiting at its acceptance, or when every
       posted way of its bucket holds a receive then and its lookup misses.
       Each counter is incremented when the receive leaves the post lane,
       which the holds of REQ-PI-01 can delay. A waiting receive leaves the
       queue at the first header that lets it: a stored first packet of its
       key, which it pulls, or a way of its bucket freed while it is the
       oldest receive waiting, which it then holds until a header hits it. A
       receive that counts is counted also when the pipeline lets it through
       at once because a header accepted in its cycle or later has already
       freed a way, let a waiting receive leave or stored a first packet of
       its key: it is then inserted, pulls, or is taken on its way into the
       table, as the queue would have let it through (REQ-MT-06). A receive
       whose bucket has a way freed, or whose waiting receives left, by a
       header accepted before it is not counted when it finds room, also while
       that header still stands in the header lane (a full restart queue, or
       pulled data ahead of it waiting for a pull). A receive accepted before
       a receive of its bucket admitted by a freed way is seen (REQ-MT-06)
       may instead join it in the queue and count; it is then inserted from
       the queue. A receive that meets a
       header (REQ-MT-08) and had no receive of its bucket waiting at its
       acceptance never enters the queue, even when its bucket is full, so it
       counts in ``PULLS`` alone, and the header it meets counts in
       ``UX_STORED`` and sends its RESTART-WAIT. This changes only the meeting
       receive's own count. For a receive accepted after it and before the
       header it meets, it held its way, or waited, as in acceptance order. A
       header that takes a receive's insert on its way into the table hits the
       receive's entry and is no meet.

Size and sizing parameter
-------------------------

``PT_WAYS`` (3 to 6) is the only sizing parameter. It sets the number of
posted-table macros and nothing else of the interfaces. It is set to 3, the
accepted value nearest the requirements' estimate of about 50,000 placed
instances, so the block has 11 macros: three posted ways, two unexpected
ways, two resume and four staging register files. The RTL and one short
bench run still pass at 4 and 6 ways (``make ways``).

The planned size is the measured one. The functions specified here hold
19,276 registers, which synthesis maps to 60,819 cells (synthesis of the RTL
of commit 1e0eed2, ``build/tme/reports/1_synth_results.txt``). Four ways gave
65,947 cells and 20,380 registers. The table gives cells and registers by
unit of the same netlist (``make instances``). A logic cell counts in the
unit of the registers that read it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``u_resume``
     - 17,160
     - 5,025
   * - ``u_match`` (without its tables)
     - 12,719
     - 2,871
   * - ``u_match.u_ptab``
     - 6,465
     - 1,536
   * - ``u_regs``
     - 4,200
     - 1,592
   * - ``u_dma_out``
     - 4,021
     - 1,836
   * - ``u_match.u_uxs``
     - 4,011
     - 1,134
   * - ``u_stage``
     - 3,920
     - 2,173
   * - ``u_rsp``
     - 3,249
     - 1,166
   * - ``u_post_in``
     - 2,812
     - 1,493
   * - ``u_hdr_in``
     - 1,107
     - 442
   * - top level
     - 1,144
     - 8

The layout of release 1.0 (layout ``margin_x_hold``, of the whole sign-off
``sixth_signoff``) places 71,876 standard cells. The excess over the
estimate comes from the registers (19,276 flops, each with its share of
enables and muxes) and from the repair and hold buffers. Hold buffers fell
from 9,952 to 1,778 once the scan chains kept the flops of one clock gate
together and hold repair fixed only missed ends (``runs/2026-12-21_hold.rst``).
They rose to 2,288 when input hold was repaired against an earlier launch
(``runs/2026-12-21_die_margin.rst``).

Release 1.1 is the ECO layout ``eco_queue_hold`` on that database
(``runs/2026-12-21_eco_layout.rst``). Synthesis of the patched RTL gives
60,695 cells and the same 19,276 registers, and the ECO brings the new
cones of four registers into the 1.0 layout: 152 cells are added and 12 are
swept, so the layout places 72,016 standard cells. The table counts that
layout (``make eco_instances``).

.. list-table::
   :header-rows: 1

   * - Placed instances by kind
     - Count
   * - logic from synthesis
     - 40,338
   * - registers from synthesis
     - 19,276
   * - logic rebuilt by setup repair
     - 539
   * - logic of the ECO's new cones
     - 152
   * - clock gates
     - 864
   * - clock buffers
     - 1,715
   * - repair buffers (setup, slew, ports)
     - 5,894
   * - port buffers
     - 950
   * - hold buffers
     - 2,288
   * - standard cells in all
     - 72,016
   * - taps and end caps (not counted above)
     - 4,777
   * - fill (not counted above)
     - 294,312

Physical plan
-------------

The block is one flat level. The outline is about 1.6:1 with the long edges
north and south. It is sized for 52% utilization of the scan-mapped netlist
of the 2.1 RTL (every flop at its scan cell's area) and the planned spare
cells, over the core less the macros, and is fixed at a core of 233.064 x
138.24 um and a die of 236.52 x 142.56 um (``flow/settings.tcl``). A later
RTL change is laid into this outline, and the floorplan reports the
starting utilization that it gives (51.81% for ``layout_2_3``). The top's
power grid is drawn on M8 and M9 and is not the block's. The top's M8 straps
run east to west; VDD straps are centred at y = 5.4 um + 21.6 um k and VSS
straps at y = 16.2 um + 21.6 um k from the block's origin. The block's M6
straps lie directly under them, and its supply pins are minimum-width M7
landings on unreserved M7 tracks over each M6 strap.

Power grid
~~~~~~~~~~

M1 and M2 rails follow the rows, and M5 straps (0.12 um, a VDD and VSS pair
every 5.4 um) join them to the M6 straps. The last VSS strap of the top over
the block is at y = 124.2 um, and the next one (145.8 um) lies beyond the die,
so the top 16 um of rows reach ground only down the M5 straps. The top rows'
VDD comes from the strap at 135.0 um. We therefore add:

* a VSS strap on M6 along the top edge of the core (y = 139.59 um), fed by
  every M5 ground strap that crosses it. It has no M7 landing and is no
  supply pin, because no strap of the top lies over it.
* a ground strap on M5 at each pin edge of every register-file channel, on
  the M5 track nearest the edge outside the macro grid's halo. A core
  ground strap within 0.5 um of that place stands in for it. The core's
  straps follow their own pitch, so without these straps the nearest ground
  strap lay anywhere from 0.5 to 4 um from a pin edge as the column moved,
  and the macros' clock leaf buffers there reached ground over that much M2
  rail: VSS dropped 2.17% in an early 1.0 layout, 1.90% in ``layout_2_0b``
  and 1.76% in ``layout_2_0c``, and 1.37% with these straps
  (``runs/2026-12-22_ir_channel_straps.rst``).

With this grid the drop limit holds with every macro's clock leaf buffer on
its own clock pin, which puts those of the north row and the resume pair in
the top rows. Later cells in the top rows therefore need no placement rule.

Macros
~~~~~~

Every macro has its pins on its west edge in M4, so its orientation decides
which side its logic stands on. ``MY`` turns the pins east. The macros are
placed by role, found by the instance that holds them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Place
     - Pins face
     - Feeds
   * - ``u_pt_way0``
     - 16.72 x 84.0
     - north row, first from the west
     - east (``MY``), channel A
     - way 0 compare of the header lane
   * - ``u_pt_way1``
     - 16.72 x 84.0
     - north row, second
     - west (``R0``), channel A
     - way 1 compare of the header lane
   * - ``u_pt_way2``
     - 16.72 x 84.0
     - north row, third
     - west (``R0``), channel B against the back of ``u_pt_way1``
     - way 2 compare of the header lane
   * - ``u_ux_way0``
     - 16.72 x 84.0
     - north row, back to back with ``u_pt_way2``
     - east (``MY``), channel C
     - post-lane compare
   * - ``u_ux_way1``
     - 16.72 x 84.0
     - north row, fifth
     - west (``R0``), channel C
     - post-lane compare
   * - ``u_rs_lo``, ``u_rs_hi``
     - 8.36 x 33.6
     - north-east corner, flush with the east edge, facing pair
     - into their channel
     - resume record read and write-back
   * - ``u_ps_0`` to ``u_ps_3``
     - 8.36 x 33.6
     - south-east corner, flush with the east and south edges, two facing
       pairs
     - into their channels
     - staging ring, then the DMA output registers

The three posted ways feed the header lane's C3 compare, whose hit vector
goes to the first-hit select and back as the forwarded invalidation to the
next header's compare in one cycle. That loop decides the north row. The
three posted ways stand together at the west end of the row, nearest the
header ingress, with their compare logic in two channels of 12.96 um:
channel A between ways 0 and 1, and channel B between the back of way 1 and
the pins of way 2. The lone way therefore faces the same logic as the pair,
one macro width (16.72 um) from channel A, and the first-hit select stands
below channels A and B. Way 2 facing east would put its compare channel past
its own back, one macro width (16.7 um) further from the select. The unexpected pair stands back to back
with way 2 (no channel between the backs), with the post-lane compare in
channel C between its two ways, under the ``post_*`` pins.

The resume pair and the staging pairs stand flush with the east edge. The
DMA output registers and the response generator stand between them, at the
east edge, with the ``dma_*`` and ``rsp_*`` pins on the east edge between the
two macro groups. Staging read data leaves the staging channels northward
into those registers, and no logic stands between a macro group and the east
edge. The logic between the north row and the east column holds the
resume unit and the decision, and the strip south of the north row holds
the ingress, the select and the registered payload path, so M4 there stays
free for the east-west 256-bit buses.

Channels between two facing register files are kept free of logic by soft
placement blockages, because the router needs their tracks to reach the pins
of both edges. Every macro has a halo of 1.08 um, and its origin lies on the
row and site grids and on a multiple of 0.048 um. Its 24 nm pins then lie
a few nanometres off the M4 tracks, so the router reaches each pin from an
M5 track. A track on the pin's inner edge, or a few nanometres outside its
centre, left hundreds of routing markers at the end of the macro's M4 supply
stripes, which start 24 nm inside each pin. The nearest M5 track must
therefore pass 2 to 8 nm inward of every pin's centre, and the floorplan
moves each macro by sites until it does (east in the north row, west in the
east column).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``hdr_*`` below the north row, ``pl_*`` south of them
   * - North
     - ``post_*``, over channel C
   * - East
     - ``rsp_*`` and ``dma_*``, between the resume pair and the staging pairs
   * - South
     - ``ahb_*``, ``core_clk``, ``fab_clk``, resets, ``scan_*``

Layout flow
~~~~~~~~~~~

One script a stage in ``flow/``, run by make, each from the checkpoint of the
stage before: floorplan with the power grid, scan swap, global placement,
spare cells, scan stitch, detailed placement, clock trees, global route,
detailed route with fill, the ECO stage and GDS. A stage reruns only when
the content of its inputs changes.

The ECO stage (``flow/10_eco.tcl``) runs after every route, on the routed
database. ``scripts/eco_fixes.py`` turns a report into its fix list. By
default that is the routed stage's ``9_route_violations.txt``, which lists
setup endpoints below 0 ps, hold endpoints below the routed hold margin
(17 ps) and pins over their slew or load limit; ``ECO_REPORT`` names another
report in that form. The parser stops on any line that it cannot read.

.. list-table::
   :header-rows: 1

   * - Report line
     - Fix
   * - setup endpoint, or slew or load over the limit
     - the net's driver one drive step up, or at the largest drive the same
       cell in LVT
   * - hold endpoint
     - an ``HB1xp67`` delay cell in front of the endpoint's pin

The stage resizes and inserts the cells, legalises them with every other
cell locked, removes the wires of each net on an edited cell and routes
them again incrementally, then fills and writes ``10_eco.odb`` and
``final.def``. With an empty fix list it writes the routed database again
and stops if ``final.def`` differs from ``9_route.def``.

Estimates for the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The north row is 5 x 16.72 um of macros and three 12.96 um channels, about
123 um with halos. The east column is two facing register-file pairs, about
51 um. The core at 52% is estimated from the four-way synthesis (about
12,200 um2 of scan-mapped cells, 66,000 cells) scaled by the three-way cell
count (59,300), about 11,000 um2, plus 8,700 um2 of macros: about
29,800 um2, or 218 x 137 um at 1.6:1. The north row and the east column
together need about 180 um of the 218, which leaves about 38 um between them
for the resume unit and the decision logic. The floorplan stage computed the
outline from the netlist it read until 2.0, and now takes the fixed outline
below.

For 2.3 (layout ``layout_2_3``, with the spare islands) the core is
233.06 x 138.24 um and the die 236.52 x 142.56 um (33,718.3 um2), at 51.8%
utilization at the floorplan with the planned spares counted (12,089.2 um2
of scan-mapped cells and 91.0 um2 of spares) and 56.6% after routing. It
meets the specification's die goal of at most 33,790 um2. The core keeps
the height of 1.0 and is 12.0 um wider, and the east column starts at
x = 183.82 um. The paragraph below gives the 1.0 outline, from which the
edges and layers come, and the pin order but for the two resets, which
``layout_2_3`` has in the other order.

As built (RTL of commit 1e0eed2, layout ``margin_x_hold``, and its ECO layout ``eco_queue_hold``), the core is
221.02 x 138.24 um, at 52.0% utilization at the floorplan and 57.0% after
routing. The core stands 1.728 um inside the die in x, the least step on
the site and the vertical tracks of M1 to M7, and 2.16 um in y, the least
step on the row and M4 track grids, so the die is 224.48 x 142.56 um
(32,001.6 um2). The north row ends at x = 125.55 um and the east column
starts at x = 171.72 um, so 46.2 um are left between them. On the east edge
the ``dma_*`` pins stand at y = 39.8 to 56.7 um and the ``rsp_*`` pins at
y = 86.6 to 92.8 um. The register files have M5 straps of their own,
0.216 um wide, and the M7 landings stand every 2.7 um, and every 1.35 um
over the east column.

Layout pictures
~~~~~~~~~~~~~~~

.. image:: images/tme_units.png
   :width: 800

Standard cells of layout ``layout_2_3``, the release 2.3 layout, coloured
by unit, from its final DEF. A register or macro takes the unit of its
name, and a logic cell the unit of the registers that read it, the nearest
first. The cells that the flow adds after synthesis are grey, and the spare
islands count as top level. ``make picture`` draws it with
``flow/picture_map.py``. The layouts of 1.0 to 2.0 look much the same at
this scale.

The picture shows the floorplan as planned in most places. The resume unit
fills the area between the north row and the east column, the DMA output
registers stand between the two register-file groups beside the ``dma_*``
pins, and the response generator stands north of them by the ``rsp_*``
pins. Channels A, B and C hold the header lane's compare (``u_match``) and
the post lane (``u_post_in``). The posted table's own registers and their logic
(``u_match.u_ptab``, about 6,400 cells) stand in the south-west, below the
first two posted ways.

.. list-table::
   :widths: 50 50

   * - .. image:: images/tme_routed.png
          :width: 400
     - .. image:: images/tme_congestion.png
          :width: 400

The routed layout ``layout_2_3`` beside its global-route congestion.
The map is drawn from the gcell grid that the router keeps in
``8_global_route.odb`` (``flow/congestion.tcl``, then
``flow/picture_map.py``). Each gcell shows the share of its tracks that
routes, straps and pin access take in the busier direction. Over a macro
the layers that it blocks (M1 to M4) are left out, so the map shows the
routes over it. The peak is 100% in one gcell at the west edge of
``u_ps_0``, (183.5, 5.1) um, which lies half over the macro, 0.6% of the
gcells are at 90% or more, and no gcell is over its capacity. The busiest areas are the top ends of ``u_pt_way1``,
``u_pt_way2``, ``u_ux_way0`` and ``u_ux_way1``, where the routes between the
north row and the resume unit cross over the macros, and a band of rows 5 to
20 um above the south edge. That band is the payload write path: the
``pl_*`` bits enter on the west edge and run to the write-data pins of the
staging register files, 9.6 to 18.7 um above the south edge, and take 53% of
the band's horizontal tracks, while AHB, scan, clocks and resets together
take 8% (``make congestion_classes``,
``runs/2026-12-22_south_band.rst``). The M6 straps under the top's straps at
5.4 and 16.2 um take every M6 track of their rows.
