First clock tree and route of the combiner
==========================================

The combiner was taken from its placed database (43,905 cells from synthesis)
through the clock tree, global route, detailed route and final stages with
``make cts-mce_combiner`` and the stages after it. Timing is at SS for setup
and at FF for hold, both corners loaded in one session, with propagated
clocks after the tree and the port budgets counted from the registers' mean
clock arrival (``at_mean_arrival``).

Setup repair after the tree
---------------------------

The first tree run was stopped after 11 minutes in ``repair_timing -setup``
without a second progress line:

.. code-block:: text

   [INFO RSZ-0094] Found 242 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 242 out of 242 (100.00%) violating endpoints...
          0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -64.805 | -617.1 | -7449.4 | 242 | g_result\[0\].u_result_gate.u_icg/ENA

A stack sample showed every move recomputing the required times of the whole
design (``sta::Search::findRequireds`` under ``RepairSetup``). With the input
and output delays referenced to a register's clock pin, and two corners, one
such update costs seconds at 50,000 cells. Setup repair after the tree is
now held to the worst paths (``-repair_tns 0``) and 300 moves, which took
about two minutes and left -11 ps.

The worst endpoint before repair was the enable of a result clock gate. The
gate's clock pin arrives about 120 ps before the registers that launch its
enable, because the tree balances the gated registers under it against the
free ones. The clock skew report shows it:

.. code-block:: text

    321.48 source latency g_buffer[0].u_buffer.used[2]_reg/CLK ^
   -121.61 target latency g_buffer[0].u_buffer.g_place[3].u_gate.u_icg/CLK ^

Hold repair
-----------

Every input port has a minimum delay of 0 at the mean arrival and every scan
link runs flop to flop, so with a margin of 15 ps 17,435 endpoints failed hold
at FF. Repair stopped at the default buffer limit:

.. code-block:: text

       final |  0 | 10606 |  0 | +8.8% | -28.815 | -2093.445 | u_partial.g_bank[2].u_bank/wdata_in[62]
   [INFO RSZ-0032] Inserted 10606 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The margin is now 8 ps (the top's flat timing was 4 to 6 ps worse than a
block alone in earlier ASAP7 work) and the buffer limit 40% of the
instances. Repair then ended by itself with 10,640 buffers and -27.5 ps
left, all at the partial banks' write data.

SRAM clock on a shared leaf
---------------------------

The SRAM clock pins were taken off the clock before the tree was built and
then joined to the nearest leaf of the register tree. Each bank has two clock
pins of 25 fF, so the leaf that took a bank ran late:

.. code-block:: text

                      145.6  145.6   clock network delay (propagated)
                10.6    0.0  145.6 ^ g_lane[11].u_adder.partial_newest[14]_reg/CLK (SDFHx1_ASAP7_75t_L)
   ...
                      191.7  191.7   clock network delay (propagated)
                             199.7 ^ u_partial.g_bank[2].u_bank/wclk (fakeregfile_128x64)
                       50.0  249.7   library hold time
                             -27.7   slack (VIOLATED)

The bank's clock was 46 ps after the launching register and 36 ps after the
mean (155.8 ps at FF). Each SRAM now gets a leaf buffer of its own, driven
from the parent net of the nearest register leaf. The combiner's routed
database below still comes from the shared-leaf version.

Global route
------------

Global route on M2 to M6, with a quarter of each layer held back, ended with
no overflow after its congestion iterations, at 31% usage in all (M2 39%,
M3 46%, M4 25%, M5 14%, M6 18% of what the bands leave). Repair on the
routed parasitics brought setup from -87 to -17 ps and hold from -42 ps to
the margin with 1,361 more buffers. After those buffers were legalized and
their nets routed again, setup read -80 ps. The worst paths all start at one
register:

.. code-block:: text

   g_lane[0].u_adder.use_newest_reg/QN (SDFHx1_ASAP7_75t_L)
    14   55.6   20.3   16.2  417.6 v _46047_/Y (INVx13_ASAP7_75t_SL)
    21   28.7   40.8  141.9  559.4 v place12925/Y (BUFx12f_ASAP7_75t_SL)
   ...
                             -80.3   slack (VIOLATED)

This is lane 0's forward select, which synthesis merged with the other
fifteen lanes' equal registers, so that one register drives the sum loop of
every lane across the bank pairs (``placement_first.rst``). Its buffer tree
has 142 ps on one routed net, and the register's clock is 34 ps after the
capturing lanes' gated clock. One register for each lane, kept apart in
synthesis, would remove the long net from the loop.

Detailed route
--------------

The detailed route of the global route's database took 8 minutes for pin
access and track assignment. Its first pass then reached 70% of the die
after 18 minutes with 6,795 violations, and ended after 25 minutes with
15,735 violations, at 19 GB. The second pass had not finished when
this record was written, so the routed figures, the fill and final stage,
the GDS and the layout picture are still open. At this rate the detailed
route takes well over half an hour for 65,055 cells, about 12,000 of which
are hold buffers.

Still open
----------

- The forward-select register that synthesis shares between the lanes sets
  the worst setup path at global route (-80 ps).
- One scan link between a lane's operand register and the gated
  ``partial_newest`` register misses hold by 18 ps after the incremental
  reroute, with 52 ps of skew between the two clocks.
- The SRAMs' own leaf buffers (in ``flow/scripts/cts.tcl``) have not been
  run yet on either partition.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Cell area (um2)
     - Utilization
   * - placement (ideal clock)
     - -0.001
     - -0.001
     - -0.006
     - not run
     - 7,111
     - 53.9%
   * - clock tree
     - -0.010
     - -0.098
     - -0.028
     - not run
     - 8,405
     - 62.3%
   * - global route
     - -0.080
     - -8.380
     - -0.018
     - 0
     - 8,508
     - 63.0%
