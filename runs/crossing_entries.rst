Crossing entries narrowed to the bits that their reasons cover
================================================================

The top's ``static`` crossing entry named ``u_slice*.rsp_hdr``,
``u_slice*.rep_hdr``, ``u_slice*.cmb_status`` and ``u_combiner.stat_word``.
Sign-off takes a bus's name as every bit of it and takes a ``static`` entry
on its reason alone, so the entry also covered live bits (the requester
completions' ``cls``, ``port``, ``tag`` and ``status``, the replicas' ``tag``
and ``addr``, ``cmb_status[0]``, the combiner's invalid and overrun flags).
No live bit of these buses reaches a ``pclk`` register in the RTL
(``rtl/top/mce_top.sv`` drives the fixed header bits from constants and
leaves the slices' constant pins open; ``u_status`` samples ``stat_word``
into ``stat_hold`` in ``clk`` and hands it over through the ``stat_toggle``
handshake), but a later change that sampled one without the handshake would
have passed as static.

The entry now names ``u_combiner.stat_word[31:12]`` and ``[7:4]`` bit by
bit, the reserved bits that the combiner holds at 0 in the base revision
(``signoff/mce_top.toml``). The other entries were read for the same
breadth: the synchroniser, reset and qualified entries name registers, and
no level has an ``other`` entry. The ``constant_output`` allowances of the
slice (``rsp_hdr`` 73, 57:51 and 48:0; ``rep_hdr`` 57:49; ``cmb_status[1]``)
and of the combiner (``stat_word`` 31:12, with 7:4 in the base revision
only) already name the bits that their reasons give, in both late changes'
configurations too; the top has none.

Crossing check with the narrowed entry
--------------------------------------

The check reads the top's final netlist and the partitions' sign-off
timing views, and neither existed on this machine. It ran instead on a
stand-in, in a scratch copy of the working tree (not committed):

- ``build/mce_top/6_final.odb``: the top's global placement
  (``make gplace-mce_top VIEW_STAGE=3_1_global_place``), which has the
  netlist as synthesized, linked, with scan flops swapped in and the
  chains stitched (7 chains), but no clock tree, repair or route;
- ``build/mce_top/signoff_views/*.lib``: the partitions' timing views
  written by ``flow/scripts/partition_views.tcl`` from their own global
  placements (``make gplace-mce_slice``, ``gplace-mce_combiner``), one
  corner a session, SS and FF by the flow and TT by hand.

.. code-block:: text

   signoff run signoff/mce_top.toml --only crossings --out build/so_cross -v
   PASS  crossings    11 of 11 items passed, 19 s
           pass clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
           pass unlisted/func: 0 crossings with no [[crossing]] entry
           pass synchroniser/clear_ack_reg: 7 crossings
           pass reset/rst_n: 2 crossings
           pass reset/presetn: 2 crossings
           pass reset/apb_end_in_reset_reg: 1 crossings
           pass qualified/cmd_write_reg: 78 crossings
           pass qualified/answer_data[*]_reg: 64 crossings
           pass qualified/stat_hold[*]_reg: 32 crossings
           pass qualified/clear_slices[*]_reg: 4 crossings
           pass static/u_combiner.stat_word[31]: 24 crossings
           note: listed with a reason, and not verified: static/u_combiner.stat_word[31]
   figures: crossings=214

The static entry took exactly 24 crossings, from ``u_combiner.stat_word``
bits 31:12 and 7:4 into ``stat_hold`` (``crossings/crossings.tsv``); no
other bit of a partition output is taken as asynchronous, so the live
status bits and every slice output have timing arcs in the views. Shift
mode was not searched (the check's note: it only shifts chains).

A first try with views written from the partitions' floorplan databases
failed ``unlisted/func`` on five crossings, from each partition's
``scan_out`` to the top's ``scan_out`` ports: at the floorplan the
partitions' chains are not stitched yet and ``scan_out`` is tied low, so it
has no arc. With views from global placement, where the chains are
stitched, those crossings are gone. This is a limit of the stand-in, not of
the entry.

The top's final netlist has buffers, the clock tree and repair on top of
this netlist, which the check sees through; the run on it is part of the
top's next sign-off run (``make signoff``), not yet made.
