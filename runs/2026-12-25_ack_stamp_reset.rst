Test for the reset of the next C3 stamp
=======================================

A one-line fault in ``rtl/tme_resume.sv`` passed every bench run of CI:
the reset of ``c3_next_stamp_q`` (line 281) left out, so that the register
keeps its count across a core reset. ``rtl/`` is unchanged; the bench has a
new test, TC-RG-10 in ``+test=resets``, which fails on the fault at the
ports.

How the fault acts
------------------

``c3_next_stamp_q`` counts the headers that move from C2 to C3, modulo 16.
It picks the ACK stamp of the header about to enter C3, and the stamp
tells how many completion ACKs that header must see taken by the response
unit before it may leave C3 (REQ-RP-01; the ACK hold in ``tme_resume``).
It is read only in the cycle in which the lane moves; while the header
stands in C3 the hold is taken from the header's own stamp.

Without the reset, after a core reset the register is ahead of the header
count by the count before the reset, modulo 16 (call it k). In its first
cycle in C3 each header then gets the hold of the stamp k places on. Where
that stamp asks for fewer ACKs than the header's own, the header may leave
C3 while ACKs due before its acceptance still wait in ``tme_resume``. If it
acknowledges again, its ACK enters the response unit's queue ahead of them,
since the queue takes a repeated ACK first. Where the stamp asks for more,
the header only waits one cycle more. Nothing is wrong when k is 0.

The fault passed every bench run of CI, so none of them met the first
case where it shows: after a core reset, held responses, a full ACK queue
with completion ACKs waiting behind it, and a header that acknowledges
again. In ``+test=random +seed=2 +verilator+rand+reset+2`` the register
starts at a random value too; we did not trace which of the conditions
that run misses.

Test
----

TC-RG-10 runs twice, each round after a core reset of its own:

* 16 filler headers and the set-up of a done message and a placing message,
  whose ACKs are all taken, write every ACK stamp with at most the count
  of ACKs taken;
* with responses held, ten one-beat packets of the placing message, one a
  cycle, so that each packet's stamp counts at most 8 ACKs; eight ACKs
  fill the response unit and two wait in ``tme_resume``;
* 30 cycles after the first of them, a first packet D of the done message.
  Its stamp asks for all ten ACKs, so it must stand in C3 until the
  responses are let go 30 cycles later and its ACK again leaves after the
  two waiting ACKs.

Every stamp but D's own then asks for no more ACKs than are taken, so for
every k other than 0 the fault lets D leave C3 at once. Between the two
rounds the bench adds a filler if the header count apart is a multiple of
16, so k is not 0 in both. The case counts as reached only if D is decided
after the responses are let go (a ``bench:`` failure otherwise).

Results
-------

Benches built as ``make regress`` builds them (Verilator, ``-O0``), the
RTL of ``rtl/`` at e444db4 and a copy with line 281 emptied, bench of this
change. The reset count k was read from the mutated design in a debug copy
of the bench, which also took ``+pad=N`` filler headers before the first
round; neither is committed.

.. list-table::
   :header-rows: 1

   * - Run
     - ``rtl/``
     - Fault
   * - ``+test=resets`` before the test
     - passes in CI (e444db4)
     - BENCH PASS (5,866 cycles)
   * - ``+test=resets`` with TC-RG-10
     - BENCH PASS (6,896 cycles)
     - BENCH FAIL, cycle 6179 (REQ-RP-01)
   * - debug copy, ``+pad=0`` to ``+pad=15``
     - 16 of 16 pass
     - 16 of 16 fail (REQ-RP-01)
   * - the other 11 runs of ``design.json``
     - 11 of 11 pass
     - not run

The failure on the fault, at the response port::

    BENCH FAIL: cycle 6179: REQ-RP-01: ACK kind=1 gen=0 msg=24 src=b052 psn=0 count=32 ... (   decision, cause cycle 6142)
                left before ACK kind=1 gen=0 msg=25 src=6242 psn=9 count=320 ... (payload end, cause cycle 6122)

In the debug sweep k after the first reset took each value 0 to 15 once.
At k = 0 (``+pad=14``) the first round passes and the second, at k = 14,
fails; at every other value the first round fails.

The reach check was seen to fail once on ``rtl/`` with a debug copy that
lets the responses go 15 cycles before D (``+early_release``): D is then not
held, and the run ends with::

    BENCH FAIL: cycle 6179 (6871000): bench: TC-RG-10 round 1: D decided at cycle 6129, before the responses were let go at 6155

On 656d384 (the change), ``make regress`` passed 78 of 78 runs, and the
whole sign-off ``signoff_2_2e`` (``make record THREADS=8`` with ``build/``
empty) rebuilt the same final DEF
(4b6ef3446197) and gave::

    PASS  mutants      2 of 2 items passed, 1994 s
    PASS  bench        16 of 16 items passed, 2302 s
    SIGNOFF PASS tme: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_2_2d`` (8e88e00)
     - ``signoff_2_2e`` (656d384)
   * - setup slack, SS
     - +42.6 ps
     - +42.6 ps
   * - hold slack, FF
     - +13.0 ps
     - +13.0 ps
   * - IR drop, VDD / VSS
     - 1.09% / 1.19%
     - 1.09% / 1.19%
   * - coverage, lines / branches
     - 99.29% / 99.40%
     - 99.29% / 99.40%
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

Sign-off's mutant draw does not hold the reported fault, so its figures
do not show the new test; the fault was run only by hand as above. The
other 11 bench runs were not run on the faulty copy.
