Flow stops on the faults that CI looks for
==========================================

CI runs the slice through global placement (``make gplace-mce_slice``), and
that must fail on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply. Each fault was planted in
a copy of ``flow/`` and ``constraints/`` outside the repository and the
floorplan stage run on the slice's netlist, or the placement stage on its
global placement.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Stage output
   * - unconstrained endpoint
     - both ``set_output_delay`` lines of ``rep_*`` deleted
     - ``Warning: There are 322 unconstrained endpoints.`` then
       ``check_setup found unconstrained or unclocked logic``, exit 1
   * - constraint that matches nothing
     - ``req_last`` added to the ``req_*`` input delay
     - ``[WARNING STA-0366] port 'req_last' not found.`` then
       ``the constraints name objects that do not exist``, exit 1
   * - illegal macro
     - pin channel between paired banks cut from 8.1 to 0.5 um
     - ``Illegal macro: u_request.g_bank\[0\].u_offset.u_ram and
       u_request.g_bank\[1\].u_offset.u_ram overlap or share a keep-out``
       (and banks 2 and 3), exit 1
   * - unconnected supply
     - ``global_connect`` taken out of the supply check, placement stage run
       on the slice's global placement
     - ``Unconnected supply: place4781/VDD`` and 5,965 more, then
       ``5966 supply pins are on no net``, exit 1

Deleting only the ``-max`` output delay of ``rep_*`` and keeping ``-min`` was
not reported: OpenSTA's ``check_setup`` counts a port with any output delay
as constrained. A misspelt bus (``req_header[*]``) stopped the stage too, but
with OpenSTA's own ``stoi`` error rather than the flow's message.

The first supply fault tried, dropping the global connection of ``VSS`` in
the floorplan stage, stopped in ``pdngen`` (``PDN-1004 Unable to find ground
net: VSS``). Dropping the ``global_connect`` calls instead changed nothing,
because ``pdngen`` connects the cells present then. The real gap was later:
the port buffers and repair buffers added by the placement stages had no
supply connection at all (5,966 pins in the placed slice). Every stage now
runs ``global_connect`` and then the supply check before it writes its
database.
