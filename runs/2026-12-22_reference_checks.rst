Join rules of the bench on bad inputs
=====================================

Release 1.2 changed the bench's reference for the join cases in two ways. A
store into a bucket is a stimulus race only when the bucket would be full
without the ways that waiting receives freed in the last 24 cycles, and a
PULL seen at the port is matched with the next PULL in order before a
floating one of the same word. The join tests also added reach checks, one
part of which asks for the waiting receive's PULL after the first packet's
decision, and a ``REACHED`` count for each group. The 1.2 release notes list
all of these as not seen to fail on a bad input. ``make refcheck`` now shows
each of them failing, on RTL and bench at commit 2884936.

Method
------

Each mutation replaces one text, which must occur exactly once, in a copy of
``rtl/`` and ``tb/`` under ``build/refcheck``. The copy is built as in
``make regress`` (Verilator 5.046, ``-O0``) and runs the one run that must
fail. A mutation passes only when the first failing line of that run
matches its expected message. An unmutated copy runs ``+test=tables`` and
``+test=overflow``, and both must pass. Two kinds of bad input are used:

* a reference that has the 1.1 rule back, with RTL and stimulus unchanged,
  so the bench must fail on the correct design
* a stimulus that breaks the rule's premise (a store that truly races, a
  first packet or receive whose PULL never comes, a case left out), with
  the reference unchanged

The RTL was not mutated. The race rule reads the acceptance order and not
the design's outputs, so a changed stimulus is the direct bad input for it.

Results
-------

Every mutation failed with its expected message, and the unmutated copy
passed both runs. ``make refcheck`` took 15 min 22 s for 13 builds, two at a
time.

.. list-table::
   :header-rows: 1

   * - Mutation
     - Rule
     - Bad input
     - First failure
   * - ``race_wide``
     - store race
     - the reference with the 1.1 rule, a store within 24 cycles of the
       latest free
     - TC-OV-11 both d=1, stimulus race at the second first packet
   * - ``race_store``
     - store race
     - in TC-OV-13 itself d=1, the header behind the first packet misses,
       with one header stored in the bucket
     - stimulus race at that header
   * - ``race_two_frees``
     - store race, every recent free counted
     - in TC-OV-11 both d=1, the header behind both first packets misses,
       with nothing stored in the bucket
     - stimulus race at that header
   * - ``pull_order``
     - PULL in order first
     - the reference with the 1.1 order, a floating PULL taken first
     - TC-MT-17 d=1, ``PULL response`` mismatch
   * - ``reach_pull_mt14``
     - reach, waiting receive's PULL
     - the first packet of the join cases takes a new key of the bucket
     - TC-MT-14 misses=6 d=1, no PULL after the decision
   * - ``reach_pull_ov14``
     - reach, recheck's PULL after the hold
     - the same in TC-OV-14
     - TC-OV-14 pulls=6 d=1
   * - ``reach_pull_ov16``
     - reach, stored header's PULL after the hold
     - the receive of TC-OV-16 takes a new key of the bucket
     - TC-OV-16 d=1, no PULL after the post lane moved
   * - ``reach_mt14``
     - ``REACHED`` TC-MT-14 to TC-MT-19
     - the last case (TC-MT-19 misses=8) is not run
     - count 41, not 42
   * - ``reach_mt20``
     - ``REACHED`` TC-MT-20
     - TC-MT-20 d=3 is not run
     - count 2, not 3
   * - ``reach_mt21``
     - ``REACHED`` TC-MT-21
     - TC-MT-21 entry=1 bit4=1 is not run
     - count 3, not 4
   * - ``reach_ov11``
     - ``REACHED`` TC-OV-11 to TC-OV-14
     - TC-OV-14 pulls=8 d=2 is not run
     - count 16, not 17
   * - ``reach_ov16``
     - ``REACHED`` TC-OV-16
     - TC-OV-16 earlier d=3 is not run
     - count 5, not 6

Some of the failing lines::

    race_wide:  BENCH FAIL: cycle 13681: bench stimulus race (the outcome is free and the bench cannot tell which
                was taken): header #213 (msg 34 gen 1 ..., accepted cycle 13576) stored in bucket 125 while a
                waiting receive frees an unexpected way
    pull_order: BENCH FAIL: cycle 90103: PULL response: expected kind=4 gen=13 msg=116 ..., saw kind=4 gen=13
                msg=117 ...
    reach_pull_mt14: BENCH FAIL: cycle 72342 (80444000): bench: TC-MT-14 misses=6 d=1: no PULL of message 41
                after its decision in cycle 72309
    reach_mt14: BENCH FAIL: cycle 114836 (127698000): bench: TC-MT-14 to TC-MT-19 did not reach all 42 cases

The 1.1 race rule stops TC-OV-11 at the second waiting receive's first
packet, which is stored one cycle after the first one was pulled. In
acceptance order the bucket's store is empty and one way was freed, so the
store has one outcome, and the narrower rule is what lets TC-OV-11 run. The
1.1 PULL order stops TC-MT-17, where six receives pull stored headers and a
first packet of the first pulled message asks for it again. That repeated
PULL floats and has the same word as the first PULL in order, so the 1.1
order takes it for the first PULL seen and then expects message 116 where
the port gives 117.

In TC-OV-14 the failing check shares its message with the decision part
(``the first packet was not decided while the post lane stood``). A run of
the same copy with ``+trace`` shows the first packet decided in cycle 28084,
before the hold ends in cycle 28134, so the missing PULL is what failed.

Before these checks we ran one Verilator copy with the mutations behind
run-time switches. With the race check taken out, both race stimuli ran on
and then failed on the restart response (``expected kind=2 ..., saw kind=3``).
The design refused the header where acceptance order stores it, so both
races are real. With the check counting at most one recent free,
``race_two_frees`` failed in the same way. On the unchanged stimulus,
``tables`` and ``overflow`` passed with the check taken out and with the
one-free count, so no test today depends on the rule firing.

Not shown
---------

* The free that a held receive's pull records when its hold ends
  (``apply_deferred``) feeds the same list, but no test stores into that
  bucket within 24 cycles, and no mutation reaches it.
* The 24-cycle window (``race_cycles``) is older than 1.2 and was not
  mutated. The checks show that the rule fires, not that the design frees
  a way within 24 cycles.
* ``make refcheck`` judges the first failing line only. The case named in
  the table comes from these runs.
* The mutations of the tests are tied to lines of ``tb/tme_tb_tests.svh``
  and must be updated when those lines change. The script then stops
  before any build.
