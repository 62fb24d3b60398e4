Slice admission path
====================

After the placement of the RTL of a later hour, the slice had one failing
endpoint: the request header's group field into ``req_ready_reg``. The port
budget is 545 ps (the top's 425 ps and the top's wire), so the select of the
group's "more than one member" bit among 128 groups and the final ready
logic have about 290 ps after the port's own delay. ABC maps the whole design
against the full period and cannot see the input delay, so it mapped that cone
for area, with slow OR4 and OR5 gates in series::

       545.0  545.0 v input external delay
        70.8  615.8 v req_hdr[52] (in)
        54.8  746.7 v _42766_/Y (OR4x2_ASAP7_75t_SL)
        ...
        12.9  962.5 v _43190_/Y (NOR3x1_ASAP7_75t_SL)
             -71.8   slack (VIOLATED)

Four attempts that changed only the RTL's form did not move it beyond the
run-to-run spread of about 15 ps: a predecoded select, the final ready mux
moved behind the select, and both in a module of their own. The module was
flattened by the front end, so synthesis never kept it apart. The fix that
worked keeps the hierarchy through the front end (``--best-effort-hierarchy``),
keeps the module ``mce_slice_group_select`` whole, and maps it first with its
own delay target of 250 ps, the time left after the port, before the rest of
the design is mapped against the period and flattened.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - RTL of a later hour
     - -0.065
     - -0.065
     - ``req_ready_reg``
   * - predecoded select
     - -0.061
     - -0.064
     - ``req_ready_reg``
   * - select kept apart (not effective: flattened by the front end)
     - -0.058
     - -0.079
     - ``req_ready_reg``
   * - ready mux behind the select, flat
     - -0.072
     - -0.072
     - ``req_ready_reg``
   * - select and ready mux in one module (not effective)
     - -0.091
     - -0.092
     - ``req_ready_reg``
   * - module kept whole and mapped against 250 ps
     - -0.001
     - -0.001
     - ``req_ready_reg``

The last run reaches the goal of -0.047 ns with 46 ps to spare. Hold at FF is
-0.014 ns before the clock tree, which the tree's hold repair is for. The
other inputs that feed logic before a register (``rsp_ready`` into the
result queue's pointers and ``cpl_ready_reg``) stay within 2 ps of zero.
