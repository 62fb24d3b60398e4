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
