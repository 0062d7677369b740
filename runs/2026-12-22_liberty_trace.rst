Liberty models against our own timing: the early clock-to-output
================================================================

The early clock-to-output of ``ahb_hrdata`` missed the Liberty comparison
twice: by -5.98 ps at SS on ``layout_2_0`` (``ahb_hrdata[18]``, rising
port) and by -2.13 ps at FF on ``layout_2_0b`` (``ahb_hrdata[12]``,
falling port), against the 2 ps limit of ``scripts/compare_liberty.py``.
``layout_2_0c`` passed. We rebuilt ``layout_2_0`` (commit dcf2987) and
``layout_2_0b`` (commit 4ccf1d1) with ``make gds THREADS=8``, and took the
saved build of ``layout_2_0c`` (commit 78566c4). The final DEFs gave the
recorded sha256 prefixes (47e4c67a8b13, 4d3091c336a3, fa3186b83cfb)
before and after the view runs. On each database the view scripts were run
directly, first as they stand on main and then with the fix. The
Liberty models written from the rebuilt databases equal those committed
with each layout (13fbb2e, a99c568 and ``views/``) byte for byte.

Cause
-----

The model and our own timing read the same netlist, SPEF and SDC. Both
sessions load one corner and read the copy of the mode's SDC without
``set_driving_cell`` (``views/lib/tme_func_ss.sdc`` and so on), so the
clock port and every input are taken at 0 ps slew, and the output load is
the SDC's 10 fF plus the port's own capacitance. The table point was
right: the SS model's early ``cell_rise`` of ``ahb_hrdata[18]`` is
430.96 ps at 0 ps and 10.63 fF (load index 2.88 and 23.04 fF), and the
earliest arrival in our own timing is 431.34 ps. Neither side took the
scan ports' shift-mode arcs for this port.

The difference lies in how ``scripts/views_timing.tcl`` picks the path.
It reports the arrival of the worst-slack hold path to the port. The
output delays count from a register's clock pin (``at_mean_arrival``),
so each launch register gets a clock reconvergence credit for the clock
path that it shares with that reference register. The worst-slack path is
then not always the earliest arrival. On ``layout_2_0`` at SS the
reference register is ``u_regs.counter_shadow[413]``, behind the shadow
clock gate::

    Startpoint: u_regs.data_word[4]$_DFFE_PP_
      436.941   data arrival time
      161.217 ^ u_regs.counter_shadow[413]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -1.315  159.902   clock reconvergence pessimism
              277.039   slack (MET)

    Startpoint: u_regs.counter_shadow[370]$_DFF_P_
      431.336   data arrival time
      161.217 ^ u_regs.counter_shadow[413]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -7.667  153.551   clock reconvergence pessimism
              277.785   slack (MET)

``data_word[4]`` shares only the root and the first leaf buffer with the
reference register, and ``counter_shadow[370]`` shares the whole gated
trunk down to ``clkbuf_0__020344_``. The 6.35 ps between the two credits
is larger than the 5.61 ps between the arrivals, so our own timing gave
436.94 ps, and the model, which counts from the clock port and knows no
reference register, gave the earliest arrival. ``ahb_hrdata[19]`` missed
the same way (432.32 ps against 430.29 ps). On ``layout_2_0b`` at FF the
reference register is ``u_regs.counter_shadow[400]``, and two shadow
registers on different branches of the gated tree differ by 2.13 ps of
credit::

    counter_shadow[332]  arrival 228.527  credit -3.307  slack 137.349
    counter_shadow[460]  arrival 226.526  credit -5.432  slack 137.473

Whether a layout misses therefore depends on which register the mean
arrival picks and how the tree branches around it, which is why
``layout_2_0c`` passed. Every miss is on the safe side for the top's hold,
because the model is the earlier figure.

Fix
---

``scripts/views_timing.tcl`` turns clock reconvergence pessimism removal
off (``sta_crpr_enabled``) after reading the SDC. All paths to a port then
share one required time, so the worst-slack path is the earliest (hold)
or latest (setup) arrival, as in the model. The script stops with an
error where the timer has no such switch. The characterization and
``scripts/compare_liberty.py`` are unchanged, so the committed LEF and
Liberty of ``layout_2_0c`` stay as they are.

Of the 4,820 figures a corner (4,628 in func and 192 in shift mode), only
early clock-to-output figures changed: 6 on ``layout_2_0``, 4 on
``layout_2_0b`` and 2 on ``layout_2_0c``, by at most 5.61 ps. Setup,
hold and late figures did not change on any of the three layouts.

``make cases`` has a new case in which our own early clock-to-output of
``ahb_hreadyout`` stands 5.98 ps after the model
(``tests/cases/liberty_func_early.txt``). The comparison fails on it with
``OVER early ahb_hreadyout fab_clk rise: model 377.33 ps, own 383.34 ps
(-6.01 ps)``.

Results
-------

Largest difference, model less own timing, with its arc, and the arcs
over the 2 ps limit:

.. list-table::
   :header-rows: 1

   * - Layout, corner
     - Before the fix
     - After the fix
   * - ``layout_2_0`` SS
     - -5.98 ps, early ``ahb_hrdata[18]`` rise; 2 over (FAIL)
     - +1.36 ps, late ``ahb_hrdata[27]`` rise; 0 over
   * - ``layout_2_0`` TT
     - -1.23 ps, early ``ahb_hrdata[12]`` rise
     - +0.71 ps, setup ``ahb_htrans[1]`` fall
   * - ``layout_2_0`` FF
     - +0.57 ps, late ``ahb_hrdata[28]`` fall
     - +0.57 ps, late ``ahb_hrdata[28]`` fall
   * - ``layout_2_0b`` SS
     - +1.43 ps, late ``ahb_hrdata[26]`` rise
     - +1.43 ps, late ``ahb_hrdata[26]`` rise
   * - ``layout_2_0b`` TT
     - -1.17 ps, early ``ahb_hrdata[12]`` rise
     - +0.80 ps, late ``ahb_hrdata[26]`` rise
   * - ``layout_2_0b`` FF
     - -2.13 ps, early ``ahb_hrdata[12]`` fall; 1 over (FAIL)
     - +0.69 ps, late ``ahb_hrdata[30]`` rise; 0 over
   * - ``layout_2_0c`` SS
     - +1.50 ps, late ``ahb_hrdata[19]`` rise
     - +1.50 ps, late ``ahb_hrdata[19]`` rise
   * - ``layout_2_0c`` TT
     - -1.05 ps, early ``ahb_hrdata[21]`` rise
     - +0.83 ps, late ``ahb_hrdata[19]`` rise
   * - ``layout_2_0c`` FF
     - +0.61 ps, late ``ahb_hrdata[2]`` rise
     - +0.61 ps, late ``ahb_hrdata[2]`` rise

The largest early difference after the fix is -0.50 ps (``layout_2_0b``
SS, ``hdr_dec_valid``), against -5.98 ps before. Every model arc was
matched (4,628 of 4,628 on each model).

Not checked
-----------

* The late clock-to-output of ``ahb_hrdata`` at SS stays 1.36 to 1.50 ps
  above our own timing on all three layouts (15 to 25 arcs over 1 ps),
  also at a load within 0.04 fF of a table index. The fix did not move it
  and we have not traced it. Over every arc of the nine models, the late
  figures are at most 0.01 ps below our own timing and the early ones at
  most 0.01 ps above it, so the model stays on the pessimistic side.
* The stop on a timer without ``sta_crpr_enabled`` was seen to fail only
  in plain ``tclsh``, because laypnr refuses to unset the setting.
* ``make view_checks`` was not run on the old databases, since it would
  rebuild HEAD's layout. The scripts were called one by one with the
  Makefile's environment, and the view SDC of each mode was written but
  not compared.
* ``make cases`` ends with one miss that is not part of this work:
  ``check_layout`` on the generated layout stops at ``setting
  aspect_ratio not found`` in ``check_floorplan.py``, since the outline
  in ``flow/settings.tcl`` is now given by width and height. It misses in
  the same way without this change.
* The whole sign-off was not run again. The committed views are
  unchanged, so its ``rebuilt`` check is not affected.
