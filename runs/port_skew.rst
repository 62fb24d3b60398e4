Port register skew on the slice
===============================

The slice rebuilt with ``memory -nordff`` (flow of 97b8eda) failed sign-off's
port register skew: 37 of 4,855 port registers, all behind the emitter's
slot 3 ingress gates, came 53.5 ps from the registers' mean arrival at SS
against a window of 47.15 ps (``build/signoff/mce_slice``). The tree stage's
own figures showed where it came from:

.. code-block:: text

   Clock arrival at ss before repair: mean 293.4 ps, 4560 port registers within 34.8 ps
   [INFO RSZ-0032] Inserted 2321 hold buffers.
   max displacement           12.6 u
   clock_ss "mean 293.6 ps, 4560 port registers within 59.2 ps"      (4_cts.summary)

No clock cell was resized. Comparing the tree stage's first database
(``4_1_cts_tree.odb``) with its last showed the tree's leaf buffers moved by
legalization by under 0.5 um, and the emitter's ingress clock gates by 4 to
12 um (``g_slot[0..3].g_ingress[8].u_ingress_gate.u_icg`` 10.3 to 11.9 um):
legalizing the 2,321 hold buffers pushed the gates, which are ``ICGx1``
cells, away from their branches.

The tree stage's end was run again from ``4_1_cts_tree.odb`` in a scratch
folder, once as before and once with every cell that drives a clock net
locked during detailed placement (``LOCK=0`` and ``LOCK=1``, 4 threads):

.. list-table:: Port registers about the mean at SS (FF), scratch runs
   :header-rows: 1

   * - Step
     - Tree cells free
     - Tree cells locked
   * - before repair
     - 34.8 ps (24.7)
     - 34.8 ps (24.7)
   * - after setup and hold repair
     - 34.8 ps (24.7)
     - 34.8 ps (24.7)
   * - after detailed placement
     - 59.5 ps (34.3)
     - 34.8 ps (24.7)

The locked run proved less than it seemed. Its gates were locked where the
tree builder had put them, and that was not a legal place: the builder moves
each clock gate to the middle of its branch, on top of other cells (the slot
3 gate from (24.2, 61.3) um after placement to (39.7, 71.4) um), and only
legalization takes it off them. The stage as committed in 4a9fc10
legalizes the tree first and locks it afterwards, and its figure before
repair was then already 59.5 ps.

The gates that legalization moves drive a longer wire to their branch, and
an ``ICGx1`` drives it slowly (43 ps and a 65 ps slew at the slot 3 gate's
output, 5.1 fF). The tree stage now sizes up, one step a round, each clock
gate above a port register more than 30 ps after the mean, and legalizes
again (5033464):

.. code-block:: text

   Clock gate u_request.u_emitter.g_slot\[3\].g_ingress\[8\].u_ingress_gate.u_icg above late port registers: ICGx1_ASAP7_75t_L to ICGx2_ASAP7_75t_L
   ...  (5 gates in the first round, 2 in the second and third)
   Clock arrival at ss before repair: mean 295.7 ps, 4560 port registers within 38.2 ps
   clock_ss "mean 293.3 ps, 4560 port registers within 39.7 ps"      (4_cts.summary)

.. list-table:: Slice tree stage, port registers about the mean
   :header-rows: 1

   * - Flow
     - SS
     - FF
   * - 97b8eda (sign-off of its final database: 53.5 ps)
     - 59.2 ps
     - 33.9 ps
   * - 5033464, gates sized, tree locked after repair
     - 39.7 ps
     - 27.0 ps

Later detailed placements of the tree and global-route stages keep the
tree's cells locked (``legalize_around_tree`` in
``flow/scripts/after_place.tcl``), and the ECO stage locks every cell that
it does not add or resize. The combiner's tree stage sized no gate (its
port registers within 18.1 ps). The slice's figure after routing and
sign-off on this flow is in the run table once its run ends.

Early gated branches (session of 2026-12-23)
--------------------------------------------

The slice's rebuild of the previous session came out of its detailed route
with setup -0.043 ns extracted, every failing path from ``rsp_ready`` into
the response output registers (``rsp_data[204]_reg``). A rebuild with a
fanout limit of 32 in the slice's flow constraints (not kept) left the same
paths at -0.033 ns at global route, with the select behind a ``BUFx5`` of 25
loads and 119 ps of wire after it. The registers' clocks, read on that
global route's estimate: the eight response output gates' registers stood
at -36.5 to -31.7 ps (bits 64 to 95, the failing ones) and -9.7 to +19.2 ps
(the other seven) from the mean of 311.0 ps at SS.

The tree stage now gives a gate whose port registers all come more than
``port_gate_early_ps`` before the mean at SS a ``BUFx2`` in front of its
clock pin, up to four rounds (``flow/scripts/cts.tcl``; the slice sets 12
ps). On the same placement (the fanout-limited one) the stage added 6
buffers in one round and the port registers stood within 28.2 ps of the
mean before repair, against 36.3 ps without them. On the rebuild without
the fanout limit it added 5 (``u_track.u_ingress_gate`` at -27.8 ps,
``u_track.g_link_beats.u_out_gate`` at -22.2 ps and three emitter ingress
gates at -12.8 to -14.1 ps); that tree stage ended at 37.0 ps before repair,
and its global route at 45.4 ps (the emitter's slot 3, late, as in the
slice's last sign-off), setup -0.015 ns (``req_hdr[53]`` to
``req_ready_reg``; ``rsp_ready`` paths -0.0138 ns and less) and hold
-0.011 ns.
