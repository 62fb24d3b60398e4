Four-state check after reset
============================

``make xcheck`` simulates the gate-level netlists of all three levels in
Icarus (``iverilog -g2012``) with every input at a known value, and fails
when a control output of ``mce_top`` reads X or Z after reset. No level has
a final netlist yet, so the run recorded here used netlists written from the
placed databases (``make xcheck XCHECK_STAGE=3_place``). The check files are
those of commit 3a2279d.

What was simulated
------------------

The top netlist holds the top's own logic with ``u_slice0`` to ``u_slice3``
and ``u_combiner`` as instances, and the slice and combiner netlists fill
them in. Physical-only cells are left out, as in the final netlist.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Netlist sha256 (first 16)
     - Cells
     - Flops
     - Clock gates
     - SRAMs
   * - ``mce_top``
     - ``build/mce_top/3_place.odb``
     - ddc9af6616e90d2d
     - 12,478
     - 1,821
     - 5
     - 0
   * - ``mce_slice`` (4 instances)
     - ``build/mce_slice/3_place.odb``
     - ab55166fb409c04e
     - 28,909
     - 8,974
     - 104
     - 5
   * - ``mce_combiner``
     - ``build/mce_combiner/3_place.odb``
     - 1236e2131ae1f205
     - 44,100
     - 9,647
     - 36
     - 4

That is 172,214 cells in all. The top's database was placed before the
partitions were last rebuilt, but their ports still match and the netlists
compile without a warning.

The standard cells are simulated with models that Yosys writes from the
functions in the kit's TT Liberty files (``read_liberty`` without ``-lib``,
576 cells of the L, R and SL flavours). Clock gates use
``tb/cells/ICGx1_ASAP7_75t_L.sv`` and SRAMs the models in ``rtl/macros``.
``make xcheck-cells`` checks first that these models carry X as real cells
would:

.. code-block:: text

   CELLS ok   SDFHx1 QN before the first edge: x
   CELLS ok   SDFHx1 QN, SE unknown, D=1 SI=0: x
   CELLS ok   SDFHx1 QN, SE unknown, D=SI=1: 0
   CELLS ok   DFFASRHQNx1 QN in reset, no clock: 1
   CELLS ok   ICGx1 GCLK, enable unknown, CLK high: x
   CELLS ok   fakeram7_128x64 read of a word never written: x
   CELLS note AO22 as a mux, select unknown, inputs equal: x (pessimistic)
   CELLS note SDFHx1 QN after a 0 to x clock edge with D=0 from QN=0: 1 (a real flop is unknown)
   CELLS PASS

The scan flop's Liberty function has the consensus term, so an unknown
``SE`` with equal ``D`` and ``SI`` gives a known value. The last line is
the one optimism of the flop model: an edge from 0 to X loads D. A flop
behind a clock gate with an unknown enable would therefore look clocked,
and the SRAM models likewise skip an access whose enable is unknown. To
cover both, the testbench also samples the enable of every clock gate and
the enables of every SRAM (962 pins, listed from the netlists by
``scripts/xcheck/prepare.py``) from 48 cycles after reset, and counts an
unknown one as a failure.

Sequence
--------

Both resets are low from time 0. ``presetn`` rises at 83.100 ns and
``rst_n`` at 83.477 ns, after 8 ``pclk`` cycles. Every valid is low, every
ready of the engine's receivers is high, and ``scan_en``, ``test_mode`` and
``scan_in`` are 0. After 48 idle core cycles each slice gets one request and
one member completion. Every group is disabled after a core reset, so each
request is refused, and the completion matches no entry. APB then reads
``ID``, ``TBL_STATUS`` and ``CMB_STATUS``, runs a table read of slice 0's
status word, and reads ``TBL_RDATA_LO`` and ``TBL_RDATA_HI``. The run ends
32 cycles later, after 458 core cycles.

Ready and valid on the links and ``apb_pready`` are checked from the fourth
core cycle and the second ``pclk`` cycle, while both resets are still
asserted, because the interface specification states their values in
reset. ``apb_pslverr`` and ``scan_out`` are checked from the release of
``rst_n``. Headers and data are checked whenever their valid is not 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Outputs
     - Samples
     - Result
   * - ``req{k}_ready``, ``cpl{k}_ready``, ``rep{k}_valid``, ``rsp{k}_valid``
     - 455
     - known from core cycle 2, in reset and after it
   * - ``apb_pready``, ``apb_pslverr``
     - 41 ``pclk`` cycles
     - known
   * - ``rsp{k}_hdr``, ``rsp{k}_data`` while valid
     - 4 completions
     - known: class 2, status 2 (refused), data 0
   * - ``apb_prdata``
     - 7 reads
     - known: ``ID`` 0x4D434501, ``TBL_STATUS`` 0, ``CMB_STATUS`` 0, slice
       status 0x3 (stray and refused)
   * - clock gate enables and SRAM enables
     - 323 cycles
     - known
   * - ``scan_out[6]``
     - every sample after reset
     - known
   * - ``scan_out[0]`` to ``scan_out[5]``
     - 405
     - **unknown in every sample after reset**

.. code-block:: text

   XCHECK SUMMARY control scan_out[0] unknown in 405 samples (after reset, traffic, tail)
   ...
   XCHECK SUMMARY control scan_out[5] unknown in 405 samples (after reset, traffic, tail)
   XCHECK FAIL 2430 unknown or failed samples
   XCHECK NOTE 455 core samples, 41 APB samples, 458 core cycles, 323 internal samples, 0 unknown
   xcheck: FAIL (3_place), see build/h_xcheck/run_3_place/run.log

The check fails. In functional mode a scan output shows the last flop of
its chain, and the chain stitching in placement picks that flop by position
alone. Chains 0 to 5 end on data registers that have no reset and load only
with traffic that this run does not send:

.. list-table::
   :header-rows: 1

   * - Chain
     - Last flop
   * - 0 to 3
     - ``rep_data[110]_reg`` of the slice (loaded with a replica)
   * - 4
     - ``g_lane[7].u_adder.partial_newest[7]_reg`` of the combiner (loaded by a reduction)
   * - 5
     - ``slice_res_data[244]_reg`` of the top (loaded with a load result)
   * - 6
     - ``apb_prdata[20]_reg`` of the top (loaded in every idle APB cycle, so known)

Nothing has been changed for this yet. Either the stitching ends each chain
on a flop with a functional reset, or the top gates its ``scan_out`` pins
with ``test_mode``. Until then ``make xcheck`` fails on these six outputs.

Final netlists
--------------

The top's scan outputs are now gated by ``test_mode`` at the clock tree
stage (``flow/scripts/gate_scan_outputs.tcl``). The first final netlist of
the top still failed, on all seven scan outputs: the gated net was new, and
the old net kept the port's name, so ``write_verilog`` drove each
``scan_out[k]`` from both nets. The final stage now renames such a net
(commit 6372eab). ``make xcheck`` on the three final netlists (commit
6372eab, top of the third pass, partitions of the second) then passes:

.. code-block:: text

   netlist build/mce_top/6_final.v 2026-12-20T20:50:32 6f13036114b857fd
   netlist build/mce_slice/6_final.v 2026-12-20T20:43:28 ff8283c479897853
   netlist build/mce_combiner/6_final.v 2026-12-20T20:43:32 d23b03e7f9452d75
   XCHECK NOTE core control outputs first all known at core cycle 2 (2.832 ns)
   XCHECK NOTE 455 core samples, 41 APB samples, 458 core cycles, 323 internal samples, 0 unknown
   compile 38 s
   simulation 36 s
   xcheck: PASS (6_final)

Fault run
---------

``make xcheck-fault XCHECK_STAGE=3_place`` runs the check on a copy of the
top netlist that ``tests/cases/xcheck_pslverr_held.txt`` describes. The
register behind ``apb_pslverr`` takes its own inverted output as data, so it
keeps the X that it starts with:

.. code-block:: text

   xcheck fault: mce_top apb_pslverr <- BUFx2_ASAP7_75t_L output83 <- INVx1_ASAP7_75t_L _6257_ SDFHx1_ASAP7_75t_L apb_pslverr_reg: D was _2273_, now _0000_
   XCHECK FAIL control apb_pslverr unknown at 93.100 ns (core cycle 98, after reset)
   XCHECK FAIL control req0_ready unknown at 284.144 ns (core cycle 301, traffic)
   XCHECK FAIL data apb_prdata unknown at 313.100 ns (core cycle 331, traffic) (read of 0x014: 0000000X)
   XCHECK FAIL table read of slice 0 status: busy still x
   xcheck: FAIL (3_place), see build/h_xcheck/run_3_place_xcheck_pslverr_held/run.log
   xcheck-fault: apb_pslverr reported unknown, as expected

The unknown ``pslverr`` masks the ``TBL_CMD`` write, so the table command
itself goes out unknown. That reaches all four slices' ready and 52 clock
gate and SRAM enables, which the internal check reports.

A missing netlist stops the check before it compiles:

.. code-block:: text

   xcheck: netlist of mce_top missing: build/mce_top/6_final.v

Run time
--------

Compilation takes 44 s and simulation 40 s, and ``make xcheck`` with the
cell model check and the netlist writing takes 1.5 min on one thread. The
fault run takes 2.1 min, because the table read waits out its limit of 40
polls.
An earlier run on the placed netlists before the latest partition rebuild
peaked at 1.4 GB. Icarus handles the full netlist, so no shorter run or RTL
run was needed. ``XCHECK_SECONDS`` (900 s) bounds compilation and
simulation each.

Icarus 13 returns 1 from ``$isunknown`` on an element of a packed array
taken with a variable index, even when every bit is known, so the testbench
copies each header and data word before testing it.

Not covered
-----------

* The final netlists, because none exists yet. ``make xcheck`` reads
  ``build/LEVEL/6_final.v`` and fails while any is missing.
* Delays. The simulation is zero-delay, and inputs change half a cycle
  away from the clock edges.
* Each reset alone, a reset in mid-traffic, and other phase relations of the
  two clocks. Both resets start together at time 0.
* ``test_mode`` and ``scan_en`` high, and scan shift.
* SRAM addresses and write data. Only the SRAM enables are sampled, and the
  models ignore a write to an unknown address.
* Traffic beyond one refused request and one dropped completion per slice,
  so no replica leaves and no group is programmed.

On this pass's routed netlists (2026-12-23)
-------------------------------------------

No level but the combiner has a final netlist on this pass's flow, so the
check ran on netlists written by hand into ``XCHECK_DIR/routed/``: the
top's global route stage of 2028351 (port-named nets renamed as the final
stage does), the rebuilt slice's detailed route of 70d0610, and the
signed-off combiner's final netlist (``make xcheck
XCHECK_DIR=... XCHECK_STAGE=routed``, commit 8018d9d, which also reads the
``ICGx2`` to ``ICGx4`` models):

.. code-block:: text

   xcheck: cell models PASS
   xcheck: 1044 clock gate and SRAM control pins listed
   XCHECK NOTE core control outputs first all known at core cycle 2 (2.832 ns)
   XCHECK NOTE 455 core samples, 41 APB samples, 458 core cycles, 323 internal samples, 0 unknown
   compile 37 s
   simulation 45 s
   xcheck: PASS (routed)

The final netlists are to be run again.
