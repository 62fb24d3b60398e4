Scan shift simulation
=====================

``make scan-shift-LEVEL`` traces every scan chain of a level's netlist and
then shifts patterns through it in Verilator with ``scan_en`` and
``test_mode`` high and both resets released, as in
``constraints/LEVEL.shift.sdc``. No level has a final netlist yet, so the
runs recorded here used netlists written from the placed databases, not
``build/LEVEL/6_final.v``. The runs used ``scripts/scan_shift.py`` and
``mk/scan.mk`` as of commit d438131.

Netlists
--------

Each netlist was written by ``write_verilog`` from a copy of the placed
database, with the tap cells left out as ``flow/scripts/final.tcl`` does.
The top's own netlist holds ``u_slice0`` to ``u_slice3`` and ``u_combiner``
as instances, and the slice and combiner netlists fill them in, so chains 0
to 4 run through the partitions' own chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Database time
     - Netlist sha256 (first 16)
     - Scan flops
   * - ``mce_slice``
     - ``build/mce_slice/3_place.odb``
     - 04:36
     - ab55166fb409c04e
     - 8,974
   * - ``mce_combiner``
     - ``build/mce_combiner/3_place.odb``
     - 04:19
     - 1236e2131ae1f205
     - 9,647
   * - ``mce_top``
     - ``build/mce_top/3_place.odb``
     - 03:10
     - ddc9af6616e90d2d
     - 1,817 of its own

The top was placed before the partitions were last rebuilt. Their ports
still match, and the top compiles with the new partition netlists.

How it checks
-------------

The script reads the netlists and follows each chain backwards from
``scan_out`` to its ``scan_in``. A step may pass a buffer, an inverter, an
``SDFHx1`` from QN back to SI, or a partition from its ``scan_out`` pin to
its ``scan_in`` pin. Anything else on the path stops the run, and so do a
loop, an undriven net, a chain that starts at the wrong port, a scan flop on
no chain or on two, an empty chain, and a chain whose flops do not all
trace back to one clock port. The trace gives the length and the number of
inversions of each chain. Every stage inverts, because the scan flop has
only QN.

The standard cells are simulated with models that Yosys writes from the
functions in the kit's TT Liberty files (``read_liberty`` without ``-lib``).
The clock gate uses ``tb/cells/ICGx1_ASAP7_75t_L.sv`` and the SRAMs use
``rtl/macros``. The testbench is written into the build folder for each
level, and every other input is held at 0.

Each chain gets an alternating sequence of its length plus 16 bits,
followed by a random sequence of the same length. All chains of a level
shift together. ``clk`` and ``pclk`` rise together every 10 ns, ``scan_in``
changes 5 ns before the rising edge, and ``scan_out`` is sampled 2.5 ns
before it. The check expects bit ``n`` of the sequence at ``scan_out`` in
cycle ``n + length``, inverted when the chain has an odd number of
inversions. The bits before that are the flops' start values and are not
compared. Any wrong bit fails the chain.

Results
-------

Every chain passes at every level.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Through
     - Clock
     - Flops
     - ``scan_out``
     - Result
   * - ``mce_slice``
     - ``scan_in`` to ``scan_out``
     -
     - ``clk``
     - 8,974
     - true
     - pass
   * - ``mce_combiner``
     - ``scan_in`` to ``scan_out``
     -
     - ``clk``
     - 9,647
     - inverted
     - pass
   * - ``mce_top``
     - 0 to 3
     - ``u_slice0`` to ``u_slice3``
     - ``clk``
     - 8,974 each
     - true
     - pass
   * - ``mce_top``
     - 4
     - ``u_combiner``
     - ``clk``
     - 9,647
     - inverted
     - pass
   * - ``mce_top``
     - 5
     - top
     - ``clk``
     - 1,507
     - inverted
     - pass
   * - ``mce_top``
     - 6
     - top
     - ``pclk``
     - 310
     - true
     - pass

No chain has an inverter outside its flops, so the number of inversions
equals the length everywhere. All 47,360 scan flops of the top's hierarchy
are on a chain. Its four reset synchronizer first stages (``DFFASRHQNx1``) are not
scan flops and are on none, as intended.

.. code-block:: text

   traced 47360 of 47360 scan flops on 7 chains in 10.0 s
   verilator build 310 s, 28973 shift cycles in 26.6 s

   chain                       clock     flops  inversions  parity    result
   scan_in[0] to scan_out[0]   clk        8974        8974  true      PASS via u_slice0
   scan_in[1] to scan_out[1]   clk        8974        8974  true      PASS via u_slice1
   scan_in[2] to scan_out[2]   clk        8974        8974  true      PASS via u_slice2
   scan_in[3] to scan_out[3]   clk        8974        8974  true      PASS via u_slice3
   scan_in[4] to scan_out[4]   clk        9647        9647  inverted  PASS via u_combiner
   scan_in[5] to scan_out[5]   clk        1507        1507  inverted  PASS
   scan_in[6] to scan_out[6]   pclk        310         310  true      PASS

   scan shift mce_top: PASS, 7 chains (347 s)

Fault runs
----------

``make scan-shift-faults`` plants each case of
``tests/cases/scan_shift_*.json`` in a copy of the slice netlist and passes
only when the run fails for the reason that the case names. Both cases hit
the flop in the middle of the chain.

With its scan enable tied to 0, the flop loads its functional input in
every shift cycle. The trace is unchanged, and the simulation catches it:

.. code-block:: text

   fault enable_open: u_request.u_admit.count_copy[28][0]_reg/SE (net5371) now 1'b0, flop 4487 of 8974 on the chain to scan_out
   traced 8974 of 8974 scan flops on 1 chains in 8.4 s
   verilator build 70 s, 26954 shift cycles in 1.7 s

   chain                       clock     flops  inversions  parity    result
   scan_in to scan_out         clk        8974        8974  true      FAIL (9008 bits wrong, first at bit 0)

   scan shift mce_slice: FAIL on scan_out (80 s)
   fault enable_open: failed as expected (mismatch)

With its scan input moved to the previous flop's scan input, the flop before
it drops off the chain. The chain still shifts, one flop shorter, so this
one is caught by the trace before anything is compiled:

.. code-block:: text

   fault skipped_flop: u_request.u_admit.count_copy[28][0]_reg/SI (_00314_) now _00864_, flop 4487 of 8974 on the chain to scan_out
   traced 8973 of 8974 scan flops on 1 chains in 7.9 s
   FAIL: 1 scan flops on no chain, first u_request.u_admit.count_copy[105][3]_reg
   fault skipped_flop: failed as expected (on no chain)

Without a final netlist the default run stops at once:

.. code-block:: text

   FAIL: no netlist for mce_slice at build/mce_slice/6_final.v

Run time
--------

All runs used two compile jobs (``SCAN_JOBS=2``) while other flow runs
shared the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Trace
     - Verilator build
     - Simulation
     - Total
   * - ``make scan-shift-mce_slice``
     - 5.7 s
     - 67 s
     - 1.2 s
     - 76 s
   * - ``make scan-shift-mce_combiner``
     - 4.7 s
     - 88 s
     - 3.5 s
     - 98 s
   * - ``make scan-shift-mce_top``
     - 10.0 s
     - 310 s
     - 26.6 s
     - 349 s
   * - ``make scan-shift-faults``
     -
     -
     -
     - 92 s

The top's build is the slow part. Verilator converts the flattened design
(four slices, the combiner and the top, 47,360 scan flops) in 185 s and
compiles it in 100 s, at a peak of 3.8 GB. Two settings keep this down.
Verilator's data-flow optimization spent 403 s in a single pass on the top,
so it is off (``-fno-dfg``), which took the top's build from 558 s to about
300 s. The C++ is compiled at ``-O0``, which took the slice's compile from
70 s to 26 s. The simulation still runs in seconds. Turning off Verilator's
gate optimization as well made the slice build slower (162 s), and
hierarchical Verilation of the partitions built in 238 s but simulated in
135 s, so neither is used.

Not covered
-----------

* The final netlists, because none exists yet. ``make scan-shift`` reads
  ``build/LEVEL/6_final.v`` and fails while any is missing. Those netlists
  will add the clock tree and any hold buffers on the chains, which the
  trace passes as buffers.
* Delays. The simulation is zero-delay, so hold on the shift paths is left
  to the shift-mode timing at sign-off.
* ``clk`` and ``pclk`` rise at the same instant here, while the tester runs
  them apart. No chain mixes the two clocks.
* Capture. ``scan_en`` stays high, so no capture cycle is simulated.
* The first ``length`` bits out of each chain, which show the flops' start
  values. Verilator has no unknown state, so these are not checked.
* Faults inside a partition from the top. The fault cases edit the level's
  own netlist only, and both are planted in the slice.

Final netlist of the slice
--------------------------

``make scan-shift-mce_slice`` on ``build/mce_slice/6_final.v`` (the final
stage of the flow at f7c4eca, with the clock tree and hold buffers):

.. code-block:: text

   traced 8974 of 8974 scan flops on 1 chains in 5.3 s
   verilator build 65 s, 26954 shift cycles in 2.1 s

   chain                       clock     flops  inversions  parity    result
   scan_in to scan_out         clk        8974        8974  true      PASS

   scan shift mce_slice: PASS, 1 chains (73 s)

``make scan-shift-mce_combiner`` on ``build/mce_combiner/6_final.v``:

.. code-block:: text

   verilator build 104 s, 28973 shift cycles in 4.5 s

   chain                       clock     flops  inversions  parity    result
   scan_in to scan_out         clk        9647        9647  inverted  PASS

   scan shift mce_combiner: PASS, 1 chains (117 s)

The top's seven chains were shifted on placed netlists first; its final
netlist is shifted below.

Chains stitched by clock leaf
-----------------------------

The second pass stitches each chain again after the clock tree
(``flow/scripts/restitch_scan.tcl``), so the final netlists hold new chain
orders. Both shift through, on the finals of the flow of 59e0b85:

.. code-block:: text

   traced 8974 of 8974 scan flops on 1 chains in 7.3 s
   scan_in to scan_out         clk        8974        8974  true      PASS
   scan shift mce_slice: PASS, 1 chains (117 s)

   traced 9647 of 9647 scan flops on 1 chains in 7.9 s
   scan_in to scan_out         clk        9647        9647  inverted  PASS
   scan shift mce_combiner: PASS, 1 chains (149 s)

The top's final netlist
-----------------------

The top's first final netlist of the third pass stopped the tracer, which
does its job here: the scan outputs, gated by ``test_mode`` after the tree,
were each driven from two nets (``FAIL: mce_top: net scan_out[0] has two
drivers``). With the final stage's rename (commit 6372eab), the tracer then
stopped at the gate itself, since it followed buffers and inverters only.
It now passes an ``AND2`` whose B input is a port held high in shift,
through buffers, and a new fault case ties that input low
(``tests/cases/scan_shift_output_gate_open.json``):

.. code-block:: text

   fault output_gate_open: scan_out_gate_scan_out_5_/B (test_mode) now 1'b0 on the chain to scan_out[5]
   FAIL: mce_top: chain to scan_out[5] reaches AND2x2_ASAP7_75t_L scan_out_gate_scan_out_5_/Y
   fault output_gate_open: failed as expected (reaches AND2x2_ASAP7_75t_L scan_out_gate_scan_out_5_/Y)

``make scan-shift-mce_top`` on the top's final netlist with the partitions'
second-pass finals shifts all 47,360 flops:

.. code-block:: text

   traced 47360 of 47360 scan flops on 7 chains in 8.6 s
   verilator build 246 s, 28973 shift cycles in 22.4 s

   chain                       clock     flops  inversions  parity    result
   scan_in[0] to scan_out[0]   clk        8974        8974  true      PASS via u_slice0
   scan_in[1] to scan_out[1]   clk        8974        8974  true      PASS via u_slice1
   scan_in[2] to scan_out[2]   clk        8974        8974  true      PASS via u_slice2
   scan_in[3] to scan_out[3]   clk        8974        8974  true      PASS via u_slice3
   scan_in[4] to scan_out[4]   clk        9647        9647  inverted  PASS via u_combiner
   scan_in[5] to scan_out[5]   clk        1507        1507  inverted  PASS
   scan_in[6] to scan_out[6]   pclk        310         310  true      PASS

   scan shift mce_top: PASS, 7 chains (278 s)

The signed-off combiner
-----------------------

``make scan-shift-mce_combiner`` on the final netlist of the signed-off
combiner (``build/mce_combiner/6_final.v``, flow of 5b91939, after the ECO
stage's two rounds):

.. code-block:: text

   traced 9135 of 9135 scan flops on 1 chains in 2.4 s
   verilator build 34 s, 27437 shift cycles in 1.1 s

   chain                       clock     flops  inversions  parity    result
   scan_in to scan_out         clk        9135        9135  inverted  PASS

   scan shift mce_combiner: PASS, 1 chains (38 s)

The slice and the top have no final netlist on this pass's flow yet, so
their scan shift was not run again.

The rebuilt slice's routed netlist (70d0610)
--------------------------------------------

Session of 2026-12-23. The slice has no final database on this pass's
flow yet, so its netlist was written from the detailed route (``5_route``,
without the filler, tap and end cells, as the final stage writes it) and
run with ``make scan-shift-mce_slice NETLIST=...``. The first run stopped
at once:

.. code-block:: text

   FAIL: no model for ICGx2_ASAP7_75t_L, ICGx4_ASAP7_75t_L

The tree stage sizes up the clock gates above late port registers
(5033464), and the check had a model of ``ICGx1`` only. The models of
``ICGx2`` to ``ICGx4`` (``tb/cells``) behave as ``ICGx1``; the scan-shift
script and the four-state check now read every ``ICG`` model there. Run
again:

.. code-block:: text

   traced 8452 of 8452 scan flops on 1 chains in 9.7 s
   verilator build 109 s, 25388 shift cycles in 2.6 s
   scan_in to scan_out         clk        8452        8452  true      PASS
   scan shift mce_slice: PASS, 1 chains (122 s)

The ECO rounds still to come add hold buffers and split nets, which can
sit on scan paths; the final netlist is to be run again.

The top on its global route database (2028351)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's netlist written from its global route stage (with the stale
port-named nets renamed as the final stage renames them: a first attempt
without that stopped on ``scan_out[4]`` with two drivers, the net of the
combiner's pin and the test-mode gate after it), the slice's netlist
above in each slice and the signed-off combiner's final netlist
(``make scan-shift-mce_top NETLIST=... NETLIST_mce_slice=...
NETLIST_mce_combiner=build/mce_combiner/6_final.v``):

.. code-block:: text

   verilator build 250 s, 27437 shift cycles in 14.1 s
   scan_in[0] to scan_out[0]   clk        8452        8452  true      PASS via u_slice0
   scan_in[1] to scan_out[1]   clk        8452        8452  true      PASS via u_slice1
   scan_in[2] to scan_out[2]   clk        8452        8452  true      PASS via u_slice2
   scan_in[3] to scan_out[3]   clk        8452        8452  true      PASS via u_slice3
   scan_in[4] to scan_out[4]   clk        9135        9135  inverted  PASS via u_combiner
   scan_in[5] to scan_out[5]   clk        2102        2102  true      PASS
   scan_in[6] to scan_out[6]   pclk        310         310  true      PASS
   scan shift mce_top: PASS, 7 chains (278 s)

Neither is the final netlist of its level; both are to be run again on
the final databases.
