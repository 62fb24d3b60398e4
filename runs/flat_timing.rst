Flat timing across the hierarchy
================================

``make flat-timing`` times ``mce_top`` flat in ``sta``: the top's final
netlist linked with the partitions' own netlists, each level's extracted
parasitics, and the top's constraints, one session for each mode (func,
shift) and corner (SS for setup, FF for hold). It reads the sign-off runs'
``layout/final.v`` and ``parasitics/CORNER.spef`` under ``build/signoff/LEVEL``.
It first ran on final netlists in the third pass (below, Final netlists).

What ran is the development target ``make flat-timing-placed``. It writes a
netlist of each level's placed database (``build/LEVEL/3_place.odb``, copied
before the slice and combiner were rebuilt) and parasitics estimated from
placement. No level has a clock tree in those databases, so ``clk`` drives
about 9,000 flops of a partition on one net, and the slacks and clock
arrivals below describe that, not the design. Every line of such a run ends
in ``NOT A CHECK``:

.. code-block:: text

   flat_timing func SS: setup WNS -28.7814 ns, TNS -526333.2139 ns, 20076 failing endpoints; clk level means 17537.4 ps apart; 99.996% of drivers annotated: NOT A CHECK (development run: placed databases with parasitics estimated from placement)
   flat_timing func FF: hold WNS -27.1988 ns, TNS -519440.8619 ns, 20479 failing endpoints; clk level means 16792.7 ps apart; 99.996% of drivers annotated: NOT A CHECK (development run: placed databases with parasitics estimated from placement)
   flat_timing shift SS: setup WNS -31.6700 ns, TNS -98306.3676 ns, 21753 failing endpoints; clk level means 17537.4 ps apart; 99.996% of drivers annotated: NOT A CHECK (development run: placed databases with parasitics estimated from placement)
   flat_timing shift FF: hold WNS -27.1988 ns, TNS -528949.0219 ns, 20478 failing endpoints; clk level means 16792.7 ps apart; 99.996% of drivers annotated: NOT A CHECK (development run: placed databases with parasitics estimated from placement)

A session takes about 5 minutes and 3.8 GB with two threads. With
``PARASITICS=none`` the script reads no parasitics at all and marks its
line ``NOT A CHECK (development run: no parasitics)``.

Order of the parasitics
-----------------------

The first runs read the partitions' files with ``-path`` and the top's file
last. Every net that crosses a partition boundary then kept only the top's
part, because the timer keys a network by the net at the top, and reading a
file at the top replaces the network that the partitions' files had built
for that net. A partition file read after the top's adds its part to the
top net's network, joined at the partition pin. The script now reads the
top's file first.

.. list-table::
   :header-rows: 1

   * - Order
     - Unannotated drivers
     - Partially annotated drivers
   * - partitions, then top
     - 2
     - 7,592 (every boundary net)
   * - top, then partitions
     - 2
     - 5

The two unannotated drivers are ``apb_paddr[0]`` and ``apb_paddr[1]``,
which have no load. The five partial ones are tie cells inside the
partitions that drive several output ports, which the top wires as separate
nets. Both kinds are counted but allowed, and any other driver left out of
the parasitics stops the run.

Clock gates in scan shift
-------------------------

In the shift mode the first run reached only 753 of the 8,979 registers of
each slice with a clock edge. The kit's clock gate has a conditional falling
arc for an enabled gate beside its unconditional arc, and with the test
enable held at 1 the timer drops the unconditional arc, so no rising edge
passes the gate. The script now sets every gate enable that is a constant 1
to don't care (``set_logic_dc``), which held 297 pins in shift and none in
func. Every register of every level is then reached, and a register that no
clock edge reaches stops the run.

.. code-block:: text

   clk   u_slice0      753  13686.5  14017.3  14329.7      (before)
   clk   u_slice0     8979  13686.5  17179.4  18523.4      (after)
   registers that no clock edge reaches: 0

Final netlists
--------------

``make flat-timing FLAT_THREADS=4`` on the sign-off runs of all three levels
(build/signoff/LEVEL: the partitions of the second pass, the top of the
third, commit 0a33283) took 19 minutes:

.. code-block:: text

   flat_timing func SS: setup WNS -0.7725 ns, TNS -1945.8924 ns, 11194 failing endpoints; clk level means 291.6 ps apart; 97.683% of drivers annotated: FAIL
   flat_timing func FF: hold WNS -0.2749 ns, TNS -270.9675 ns, 4112 failing endpoints; clk level means 261.4 ps apart; 97.683% of drivers annotated: FAIL
   flat_timing shift SS: setup WNS 3.6464 ns, TNS 0.0000 ns, 0 failing endpoints; clk level means 291.6 ps apart; 97.683% of drivers annotated: PASS
   flat_timing shift FF: hold WNS -0.2749 ns, TNS -259.5271 ns, 4070 failing endpoints; clk level means 261.4 ps apart; 97.683% of drivers annotated: FAIL

The unannotated drivers (4,973) are all without loads or tied. The clock
is what fails. At SS the levels' register means lie between 707.8 ps
(``u_slice2``) and 999.4 ps (``u_slice1``), and within each slice the
registers spread over 213 ps, against 94 ps in the slice's own run:

.. code-block:: text

   clk   mce_top      1509    698.0    940.1   1041.7
   clk   u_combiner   9651    807.1    843.2    871.2
   clk   u_slice0     8979    574.2    735.3    787.6
   clk   u_slice1     8979    838.4    999.4   1051.6
   clk   u_slice2     8979    546.7    707.8    760.1
   clk   u_slice3     8979    712.3    873.2    924.3

The top's tree had put every partition within 3.8 ps of its registers'
mean on wires estimated from placement. Its clock nets were routed on a
global route with 23,869 overflow and left with the router's violations,
so their delays in the extracted parasitics are far from that estimate
(sign-off also finds a clock slew of 784 ps at the top). Most failing setup
endpoints are paths from the top into ``u_slice0`` and ``u_slice2``, the
two slices whose clocks now come earliest.

Bad inputs
----------

Each of these stops the session with exit code 2 before any timing:

.. code-block:: text

   flat_timing func SS: 1 error, first: missing input build/h_flat/fault/no_spef/mce_combiner/parasitics/SS.spef: ERROR
   flat_timing func SS: 1 error, first: instance u_slice2 (mce_slice) is not in the top netlist: ERROR
   flat_timing func SS: 21 errors, first: parasitics leave out the unannotated driver u_combiner/_42487_/Y: ERROR

The first had the combiner's SPEF missing, the second a top netlist with
the ``u_slice2`` instance deleted, and the third a combiner SPEF cut after
half of its nets (24,212 drivers unannotated, 86.460% annotated). During
development the report format of ``report_worst_slack`` (``worst slack max
-28781.4414``) did not match the script's pattern, and the session stopped
with ``report_worst_slack gave no figure`` rather than passing.

Not checked
-----------

- The placed runs above read no extracted parasitics or built clock tree,
  so their figures are not results; only the final-netlist run is.
- The top's constraints place the port budgets at the mean clock arrival.
  In the flat session that mean is over the registers of every level, while
  the top's own run counts only the top's registers.
- The typical-only SRAM views carry the partitions' 10% derate, set by the
  script because the top's constraints do not name them.
