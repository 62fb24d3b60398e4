Floorplan check on a bad database
=================================

``scripts/check_floorplan.py`` was run on a copy of a placed slice database
in which offset bank 0 had been turned from MY to R0, so that its pins face
the ingress column instead of bank 1:

.. code-block:: text

   utilization 44.3% of a 153.900 x 102.600 um core
   M6 bands block 33.3% of the height
   8166 scan flops
   chain scan_in to scan_out: 8166 flops
   FAIL: 793 cells inside the keep-out of g_bank\[0\].u_offset, first ['_31553_', '_31556_', '_31558_']
   FAIL: 1 of 4 offset banks mirrored, not half
   check_floorplan mce_slice: FAIL (2 failures)

It exits with 1. Turning the bank about its origin also moved its outline
over placed cells, which the keep-out test reports. The database was a
stand-in slice with the real ports and macros, built outside the repository
while the RTL was written; the same script passes on both placed partitions.

On a database that does not exist it prints ``FAIL: cannot read`` and exits
with 1. Before that test was added, ``odb.read_db`` aborted the process on a
missing file (exit 134), which also failed, but without a message.

Top level
---------

The top's first placement failed the check on two counts that were faults
of the check, not of the layout. It held the top's supply pins to M7, its
highest routing layer, while the top's grid ends on M9 and its pins are
there. It also traced chains 0 to 4 only as far as the partitions, since a
black box has no scan flops to follow, and reported that they reached no
scan output. The check now expects M9 for the top's supply pins, follows a
chain that enters a partition's ``scan_in`` from that partition's
``scan_out``, and holds each chain to its own scan output and, for chains 0
to 4, to exactly the partition of the interface specification, with no top
flop on it. It also measures the channel between the two rows of slices.

On ``build/mce_top/3_place.odb`` from ``make place-mce_top`` it passes:

.. code-block:: text

   utilization 68.5% of a 501.660 x 249.750 um core
   channel u_slice2 to u_slice0: 11.874 um
   channel u_slice3 to u_slice1: 11.874 um
   1817 scan flops
   chain scan_in[0] to scan_out[0]: 0 flops through u_slice0
   ...
   chain scan_in[4] to scan_out[4]: 0 flops through u_combiner
   chain scan_in[5] to scan_out[5]: 1507 flops
   chain scan_in[6] to scan_out[6]: 310 flops
   check_floorplan mce_top: PASS (0 failures)

On a copy of that database in which the nets on the ``scan_in`` pins of
``u_slice0`` and ``u_slice1`` had been swapped, it fails and exits with 1:

.. code-block:: text

   chain scan_in[0] to scan_out[1]: 0 flops through u_slice1
   chain scan_in[1] to scan_out[0]: 0 flops through u_slice0
   FAIL: chain from scan_in[0] reaches scan_out[1]
   FAIL: chain from scan_in[0] runs through ['u_slice1'], not u_slice0
   FAIL: chain from scan_in[1] reaches scan_out[0]
   FAIL: chain from scan_in[1] runs through ['u_slice0'], not u_slice1
   check_floorplan mce_top: FAIL (4 failures)

The channels beside the centre column are not judged. The floorplan gives
the centre column the spare width of the 2:1 die, so each side of the
combiner is about 20 um from the slice column next to it, with top logic in
between.
