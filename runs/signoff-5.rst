signoff-5: whole sign-off of final-20 with the record
=====================================================

This run is the whole ``signoff run signoff/cre.toml --record`` on final-20, from the clean tree of
f6ea1a9: the layout of signoff-4, the bench with the filled r4 sweeps (ec47671), and a pending list
that holds only the project's own items. It ran from 06:33 to 07:56 and ended SIGNOFF PASS.

.. code-block:: text

   PASS  lock, size, design, structure, bench, placement, coverage, crossings, equiv, rtl, lvs,
         gatesim, mutants, drc, power, parasitics, electrical, slack, corners, grid, ir, macros,
         routing, clocks, exceptions, constrained, sdc, goals
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal signoff-4's (setup +13.7 ps, hold +7.9 ps, static drop 1.79% and 1.52% at
337.4 mW, clock pin slew 35.7 ps at TT). The mutants now leave one survivor, in ``control``: the
return-slot bookkeeping mutant that only moves a failed unit's return by one core cycle, which the
interface leaves free. The tracker mutant on entry 50 is caught by r4.

.. code-block:: text

   figures: power_mw=337.39 setup_slack_ns=0.013712 hold_slack_ns=0.007872 die_area_um2=72665
            core_area_um2=70345 cell_area_um2=17442 wire_length_um=1.3494e+06 exceptions=14

``runs/signoff.csv`` holds the 16 recorded figures, against which later runs are compared.

The layout was built by ``make final`` in the working build folder from committed files (the same
scripts and netlist as a clean checkout; CI rebuilt it from a clean clone of f3264c2 and passed).
``make signoff`` itself, which rebuilds from a clean checkout and runs the project's checks and the
sign-off together, has not been run end to end; the project's checks were run on final-20 one by
one (runs/final-20.rst) and all passed.
