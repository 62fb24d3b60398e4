First placements of both partitions
===================================

Both partitions were placed from their RTL with the flow in ``flow/``
(synthesis, floorplan, global placement, then ``repair_design`` and detailed
placement), timed at SS for setup and at FF for hold with ideal clocks, 5%
derates, 10% on the SRAMs and 28/8 ps of uncertainty. The goal for this step
was a WNS no worse than -0.047 ns.

Combiner: one register for sixteen lanes
----------------------------------------

Without timing repair the combiner missed by 48 ps on 235 endpoints, all in
one group:

.. code-block:: text

   Startpoint: g_lane[0].u_adder.use_newest_reg
   Endpoint: g_lane[3].u_adder.partial_newest[10]_reg
     3    2.7   46.6   69.6   69.6 ^ g_lane[0].u_adder.use_newest_reg/QN (SDFHx1_ASAP7_75t_L)
     4   13.5   41.1   45.2  114.8 ^ place16962/Y (BUFx5_ASAP7_75t_L)
     8   12.5   33.0   46.2  160.9 ^ place16961/Y (BUFx6f_ASAP7_75t_L)
    11   13.0   31.5   34.9  195.8 ^ place16960/Y (BUFx6f_ASAP7_75t_L)
    11   11.1   34.5   42.8  238.7 ^ place16959/Y (BUFx5_ASAP7_75t_L)
   ...
                             -48.2   slack (VIOLATED)

Every lane has its own ``use_newest`` register in the RTL, but the sixteen
hold the same value, so synthesis merged them into lane 0's, which then drives
the forward select of all sixteen lanes through four buffers (170 ps). Lane
3's endpoint shows it. A ``repair_timing -setup`` step before detailed
placement now sizes and restructures such nets.

Slice: inputs that feed logic
-----------------------------

After the scan enable was taken off the critical paths (``slice_scan_enable``),
the slice missed by 201 ps. Every failing endpoint starts at a port:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Worst slack
     - Endpoints
   * - ``req_hdr[57:51]`` (group)
     - ``req_ready_reg``
     - -200.6 ps
     - 1
   * - ``rsp_ready``
     - ``u_track.u_result_queue.read_select``, ``used``, ``held``,
       ``u_track.u_rsp.wait_count``, refusal and store queue pointers,
       ``cpl_ready_reg``
     - -56.8 ps
     - 63
   * - a flop that lost its name to synthesis
     - ``rep_hdr`` registers and ``u_request.u_egress.skid_hdr``
     - -30.1 ps
     - 27

The request's group goes from the port through the count-copy select of the
admission logic (14 levels, 250 ps at SS) into ``req_ready_reg``, and
``rsp_ready`` goes through the result queue's read and the refusal and store
queues. Both ports carry the top's budget and the top's wire (545 and 625 ps,
derived in the floorplan chapter), which leaves 340 and 260 ps inside the
slice. The interface rule is that every partition input goes straight to a
register, so these two are for the RTL.

Synthesis had recoded one small state machine, whose seven flops lost their
RTL names. It now runs without FSM recoding.

.. list-table::
   :header-rows: 1

   * - Level
     - Step
     - WNS at SS
     - TNS at SS
     - Hold WNS at FF
   * - ``mce_combiner``
     - without timing repair
     - -0.048 ns
     - -3.910 ns
     - -0.008 ns
   * - ``mce_combiner``
     - with ``repair_timing -setup``
     - -0.006 ns
     - -0.080 ns
     - -0.008 ns
   * - ``mce_slice``
     - without timing repair
     - -0.201 ns
     - -2.728 ns
     - -0.014 ns
   * - ``mce_slice``
     - with ``repair_timing -setup``
     - -0.051 ns
     - -0.059 ns
     - -0.014 ns

The last runs also place the pins a second time, after a first global
placement, next to the cells that they serve, and the slice's RTL had moved
on (27,966 cells). They ended at -0.079 ns (slice) and -0.005 ns (combiner).
The slice's worst path is still ``req_hdr[51]`` to ``req_ready_reg``, and
its other failing endpoints are within 2 ps of zero, all from
``rsp_ready``.

With the RTL of a later hour (28,447 cells) the slice's only failing
endpoint left is ``req_ready_reg``, at -0.065 ns (TNS -0.065 ns). In
``mce_slice_admit`` the arriving group selects one bit of the 128-entry
``multiple`` vector (``multiple_member = multiple[req_group]``), which then
selects ``req_ready``'s next value. The port drives 20 fF of wire to its input
buffer (50 ps), three buffer levels spread the select (87 ps), and the select
tree and the final mux take 269 ps, against the 342 ps that the 545 ps budget
leaves after setup and uncertainty. A ``repair_timing`` with every move, last gasp
included, ended at -0.064 ns, so the flow leaves it to the RTL: the group
would have to reach a register before the select.

Not checked here: routing congestion (no global route was run), and hold
with a built clock tree.
