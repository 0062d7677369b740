.. Written by scripts/integration_tables.py from build/eco_1_2b/final.def (sha256 a28423aedcd7), layout eco12b_closed; build/eco_1_2b/reports/clock_tree.rst and build/signoff/tme-eco-1-2/report.json

.. list-table:: Insertion delay by sink group, layout ``eco12b_closed``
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
     - 18,741
     - func, shift
     - slow
     - 255.3 to 624.9
     - 369.6
   * - ``core_clk``
     - registers
     - 18,741
     - func, shift
     - fast
     - 122.1 to 287.4
     - 165.3
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - slow
     - 145.3 to 214.8
     - 69.5
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - fast
     - 74.4 to 107.5
     - 33.1
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - slow
     - 272.0 to 288.9
     - 16.9
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - fast
     - 137.0 to 147.7
     - 10.7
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

.. list-table:: Skew between launch and capture, layout ``eco12b_closed``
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
     - 213.1 to 624.9
     - 514.8
     - -405.8
   * - ``core_clk``
     - func, shift
     - fast
     - 122.1 to 330.9
     - 280.6
     - 199.0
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

.. list-table:: Mean clock arrival at the registers, the port budgets' reference, layout ``eco12b_closed``
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Mean arrival (ps)
     - Port register farthest from it (ps)
     - Limit (ps)
   * - ``core_clk``
     - func, shift
     - SS
     - 245.5
     - 26.4
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - TT
     - 180.2
     - 18.3
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - FF
     - 144.0
     - 13.9
     - 55.6 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - SS
     - 169.6
     - 5.7
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - TT
     - 119.1
     - 7.5
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - FF
     - 91.1
     - 7.9
     - 125.0 (func), 500.0 (shift)
