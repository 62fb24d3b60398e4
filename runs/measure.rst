Measured targets
================

``make measure`` runs ``scripts/measure.py`` on each level's final database
(``build/LEVEL/6_final.odb``), the levels' sign-off reports
(``build/signoff/LEVEL/report.json``) and the flat timing reports
(``build/flat_timing``). Each figure is printed as PASS or MISS against its
target, and a figure that cannot be read as ERROR. The script exits with 2
on any ERROR and with 1 on any MISS.

Utilization counts standard cells, taps and macros over the core, as the
floorplan does, and passes from one point below the target to eight above
it, the growth that ``check_floorplan.py`` allows after placement. Cell
counts leave out fill, decap and taps. The top's outline and channels come
from ``check_floorplan.py`` itself. The whole design counts each partition
once for every copy placed at the top. We read "about 106,000 cells" as
within 10%.

Placed databases
----------------

No final database exists yet. This run read the placed databases
(``3_place.odb`` of each level, copied before the slice and combiner were
rebuilt) and the development flat timing reports of
``make flat-timing-placed``, which had no parasitics from extraction and no
clock tree (``runs/flat_timing.rst``):

.. code-block:: text

   PASS   utilization mce_slice                        44.8%                  44% (43 to 52% as placed)
   PASS   utilization mce_combiner                     53.9%                  52% (51 to 60% as placed)
   PASS   outline mce_top                              503.82 x 251.91 um, 2.000:1 2:1 within 1%
   PASS   widest channel mce_top                       11.99 um (u_combiner to u_slice1) at most 12 um over 5 channels
   PASS   SLVT share, whole design                     0.1% of 175093         at most 32%
   PASS   SRAMs, whole design                          24                     24
   MISS   cells, whole design                          175093 (4 x 28881 + 1 x 47096 + 1 x 12473) about 106000 (95400 to 116600)
   ERROR  IR drop mce_slice                            -                      no file build/signoff/mce_slice/report.json
   MISS   clk skew across levels, func SS (development run) 17537.4 ps             at most 47.2 ps (5% of the period)
   measure: 13 PASS, 3 MISS, 3 ERROR

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Placed
   * - slice utilization
     - 44%
     - 44.8%
   * - combiner utilization
     - 52%
     - 53.9%
   * - top outline
     - 2:1
     - 503.82 x 251.91 um
   * - widest channel at the top
     - at most 12 um
     - 11.99 um
   * - SLVT share
     - at most 32%
     - 0.0% slice, 0.3% combiner, 0.0% top, 0.1% in all
   * - SRAMs
     - 24
     - 4 x 5 + 4
   * - cells
     - about 106,000
     - 175,093
   * - IR drop
     - 0.8% a partition, 2.2% at the top
     - not run
   * - clock skew across levels
     - at most 47.2 ps
     - not run with a clock tree

The cell count misses by 65%, as the synthesized counts already did. The
skew across levels is that of placed netlists without a clock tree and says
nothing about the design. The IR drop and the levels' clock figures wait
for whole sign-off runs.

Final databases
---------------

``make measure`` on the final databases and the three sign-off runs of the
third pass (the partitions of the second pass, the top of the third, commit
0a33283), after ``make flat-timing``:

.. code-block:: text

   PASS   utilization mce_slice                        49.0%                  44% (43 to 52% as placed)
   PASS   utilization mce_combiner                     58.2%                  52% (51 to 60% as placed)
   PASS   outline mce_top                              503.82 x 251.91 um, 2.000:1 2:1 within 1%
   MISS   widest channel mce_top                       12.02 um (u_slice0 to u_combiner) at most 12 um over 5 channels
   PASS   SLVT share, whole design                     4.1% of 211047         at most 32%
   PASS   SRAMs, whole design                          24                     24
   MISS   cells, whole design                          211047 (4 x 34978 + 1 x 52386 + 1 x 18749) about 106000 (95400 to 116600)
   PASS   IR drop mce_slice                            0.65%                  at most 0.8% of the supply
   MISS   IR drop mce_combiner                         1.07%                  at most 0.8% of the supply
   ERROR  IR drop mce_top                              -                      /work/main/build/signoff/mce_top/report.json has no ir_drop_pct
   MISS   clk skew across levels, func SS              291.6 ps               at most 47.2 ps (5% of the period)
   MISS   clk skew across levels, func FF              261.4 ps               at most 47.2 ps (5% of the period)
   measure: 13 PASS, 5 MISS, 1 ERROR

The channel between ``u_slice0`` and the combiner is 24 nm over: the
floorplan makes it 11.988 um, and ``place_macro`` moves the combiner by up
to 24 nm so that its pins fall on the tracks. The top has no IR drop,
because its sign-off run found no passing workload on its final netlist.
The cell count excludes fill, decap and taps.

Bad input
---------

A copy of the slice database with one offset bank deleted, and a flat timing
folder whose report ends in ERROR, gave:

.. code-block:: text

   MISS   utilization mce_slice                        42.4%                  44% (43 to 52% as placed)
   MISS   SRAMs mce_slice                              4                      5
   MISS   SRAMs, whole design                          20                     24
   ERROR  clock across levels, func SS                 -                      build/h_flat/fault/no_spef/func_SS.rpt ends in ERROR
   ERROR  clock across levels, func FF                 -                      no file build/h_flat/fault/no_spef/func_FF.rpt
   measure: 10 PASS, 4 MISS, 5 ERROR

Both runs exit with 2.
