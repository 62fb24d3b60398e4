Slice placement: the scan enable as a buffer chain
===================================================

The first placement of ``mce_slice`` from its RTL (27,809 cells, 8,975 scan
flops) missed setup at SS by a full nanosecond. Every failing path started at
``scan_en``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_request.u_emitter.g_slot[1].data[121]_reg
       27   35.6   91.9   48.4  198.4 v scan_en (in)
       28   38.6   43.6   65.2  263.6 v load_slew465/Y (BUFx16f_ASAP7_75t_R)
       26   35.1   39.1   88.6  352.2 v load_slew395/Y (BUFx16f_ASAP7_75t_R)
       ...
       29   34.3   37.9   59.3 1860.5 v load_slew204/Y (BUFx16f_ASAP7_75t_R)
                 40.2    5.3 1865.8 v u_request.u_emitter.g_slot[1].data[121]_reg/SE
                           -1005.4   slack (VIOLATED)

The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so that hold repair
sees the shift paths, and it timed them at the functional period like any
other input. ``scan_en`` reaches all 8,975 scan enables, and the slew repair
inside timing-driven global placement strung its buffers into a chain of 28
``BUFx16f``, each driving about 30 pins and the next buffer. Adding a fanout
limit on top of that chain made it worse (-2.85 ns), since the chain was
already in the database.

Both controls are static through a whole shift, which runs at 10 ns. The
flow's branch of the functional SDC now gives every path from them ten
functional cycles (``set_multicycle_path -setup 10``, ``-hold 9``), with the
reason written above it. Sign-off never reads that branch: its ``func`` mode
holds both at 0 and its ``shift`` mode at 1. The global placement stage also
removes the synthesis buffers and puts a buffer on every port before placing.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at SS
     - TNS at SS
     - Worst path
   * - scan enable at the functional period
     - -1.005 ns
     - -2,349 ns
     - ``scan_en`` to a scan enable, through 28 buffers
   * - ten cycles from ``scan_en`` and ``test_mode``
     - -0.201 ns
     - -2.728 ns
     - ``req_hdr[51]`` to ``req_ready_reg``

The buffer chain itself is still there, now off the critical paths. It is
fine for shift, where ``scan_en`` has 10 ns, but the clock tree stage should
build a proper tree for it.
