Third whole sign-off and the VSS drop at the macro leaf buffers
===============================================================

Layout of the RTL of commit f530fc4 (both resume fixes), built by the flow
of commit e74c831 and signed off by ``make signoff`` from 2026-12-21 01:26
(``signoff run signoff/tme.toml --record``), with the testbench of commit
45fada1. The run took about 85 minutes, most of it in the timing audit of the
``exceptions`` and ``constrained`` checks.

Results
-------

Passed: lock, design, size, structure, placement, bench, coverage, grid,
macros, crossings, equiv, parasitics, electrical, corners, slack, lvs,
rtl, gatesim, mutants, routing, power, drc, exceptions, clocks,
constrained, sdc, goals and faults (18 of 18 planted faults caught, the
first whole run that held them). Failed: ir. Not applicable: frozen,
antenna, rebuilt, levels, record (figures written to ``runs/signoff.csv``)::

    FAIL  ir           1 of 2 items passed, 2693 s
            fail drop/VSS: 2.0187 % (at most 2), 14.1 mV at clkbuf_macro_5 (212.544, 137.7)
    SIGNOFF FAIL tme (not signed off): 28 passed; failed: ir

Cause and fix
-------------

The worst VSS nodes were the two macro leaf buffers of the resume pair
(``clkbuf_macro_5`` and ``_6``, BUFx12f, stacked in the top rows of the
pair's channel), and then ``clkbuf_macro_0`` at the top of way 0
(12.9 mV). The clock tree stage placed each macro leaf buffer on its
macro's clock pin, which lies at the top of the pin edge. The top rows are
13.5 um above the last VSS strap (y = 124.2 um), and the top's next VSS
strap lies outside the block, so the rails there carry the buffers'
current 13 um to the nearest ground. The macros' own supply pins read only
8 mV.

The clock tree stage now places each macro leaf buffer on the ground strap
nearest below its clock pin (``flow/7_cts.tcl``). The layout was rebuilt
from the tree on (layout ``ground_strap_leaves``, flow e34cc2c) and signed
off for slack, electrical, power and IR (``--only
ir,power,slack,electrical -D layout=build/irfix``). The same layout built
with 4 and with 8 threads gave identical DEF files.

.. list-table::
   :header-rows: 1

   * - Figure
     - third_signoff (whole run)
     - ground_strap_leaves (``--only``)
   * - setup slack, func SS (ps)
     - +39.7
     - +61.5
   * - hold slack, FF (ps)
     - +12.1
     - +14.5
   * - IR drop VDD / VSS
     - 1.11% / 2.02%
     - 1.36% / 1.32%
   * - power (mW, workload)
     - 82.99
     - 82.99
   * - placed standard cells
     - 78,857
     - 78,847

Not run on ``ground_strap_leaves``: the whole sign-off. Its own layout
checks and netlist simulations ran in ``make signoff`` after the tree was
rebuilt. The bench has since gained tests (commits 09a2dbf, 3650493), and
the newest TC-RS-10 case fails on this RTL (``signoff/pending``).
