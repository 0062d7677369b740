Interface
=========

Registers
---------

The register block is a 32-bit AHB-Lite slave on ``fab_clk`` with a 4 KB
window (``ahb_haddr[11:0]``). Only word accesses (``ahb_hsize`` = 2, address
bits 1:0 zero) are served; any other access ends with a two-cycle ERROR
response. Unmapped addresses read 0 and ignore writes, and writes to read-only
registers are ignored. Reads, writes to unmapped addresses and writes to
read-only registers end without wait states.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x544D4531
     - identification, served in any reset state of the core
   * - 0x004
     - ``CTRL``
     - 0 ``ENABLE``
     - RW
     - 1
     - 0 holds ``hdr_ready`` and ``post_ready`` low after the current
       transfers (REQ-RG-04); bits 31:1 read 0
   * - 0x008
     - ``HASH_SEED``
     - 7:0
     - RW
     - 0
     - seed of the bucket hash (REQ-HI-05); bits 31:8 read 0
   * - 0x00C
     - ``SNAPSHOT``
     - 0
     - WO
     - 0
     - writing 1 copies all counters at one core cycle into the fabric-side
       shadow (REQ-RG-02); writing 0 does nothing and ends after one wait
       state; reads 0
   * - 0x010
     - ``STATUS``
     - 0 ``CORE_RESET``, 1 ``BUSY``
     - RO
     - 0
     - ``CORE_RESET``: the core domain is in reset; ``BUSY``: a
       configuration or snapshot handshake has not yet returned to idle
   * - 0x040 + 4 *i*
     - ``COUNTER[i]``, *i* = 0 to 15
     - 31:0
     - RO
     - 0
     - shadow of counter *i* of the counter table in
       ``doc/microarchitecture.rst``, as of the last snapshot

``CTRL`` and ``HASH_SEED`` are core-domain registers. A write to one of them
reaches the core through the configuration handshake, which carries the
written field alone, and the access completes (``ahb_hreadyout`` high) when
the core has taken it, after about four wait states. A write of 1 to
``SNAPSHOT`` completes when the copy is in the shadow. Reads of ``CTRL`` and
``HASH_SEED`` return the fabric-side copy of the last value the core took.

Resets seen at the register port:

* While the fabric domain is in reset, which lasts until two ``fab_clk``
  cycles after ``fab_rst_n`` rises, ``ahb_hreadyout`` is low, so an address
  phase offered then is held until the slave leaves reset. A fabric reset
  alone sets the fabric-side copies of ``CTRL`` and ``HASH_SEED`` and the
  counter shadow to their reset values; the core keeps its configuration
  (REQ-CK-05).
* A core reset clears the counters and the core's configuration, and also
  sets the fabric-side copies of ``CTRL`` and ``HASH_SEED`` to their reset
  values.
* A write to ``CTRL``, ``HASH_SEED`` or ``SNAPSHOT`` (value 1) while the core
  domain is in reset ends with the ERROR response after three wait states
  (REQ-CD-02). The fabric sees the end of a core reset two or three
  ``fab_clk`` cycles after ``core_rst_n`` rises; an access in that window
  waits and completes normally.
* Each reset must be held low for at least four ``fab_clk`` cycles.
