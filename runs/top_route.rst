Top level: first pass on partition views
=========================================

The top was built on views of the partitions' global-route databases with
wire parasitics estimated from placement (``VIEW_STAGE = 5_1_global_route``,
``make place-mce_top VIEWS_PREBUILT=1`` and ``make route-mce_top
VIEWS_PREBUILT=1``, 4 threads), so that it need not wait for the
partitions' detailed route. Sign-off is to read views of the partitions'
final databases instead (``make signoff-views-mce_top``).

Views
-----

Each partition's abstract keeps M1 to M5 closed and M6 open over its bands,
as before. Each timing view was written in a session with one corner
loaded, from the functional constraints without their ``set_driving_cell``
line. Partition outputs that their own logic holds constant have no arc in a
view, so 268 endpoints of the top were unconstrained at global placement:

.. code-block:: text

   Warning: There are 268 unconstrained endpoints.
     rsp3_hdr[55] ... ld_status[1]_reg/D ...

The constraint check passes endpoints whose every startpoint is a partition
pin again (``black_box_masters`` in ``flow/mce_top.tcl``):

.. code-block:: text

   check_setup: 268 unconstrained endpoints behind pins of mce_slice, mce_combiner

Placement
---------

Placed at SS with ideal clocks, the top read -0.126 ns, on the long top
wires from the east column's ``rsp`` pins to the west edge (u_slice1 to
``rsp1_data[217]``: 483 ps of repeated wire against the 200 ps that the
partition budget leaves to it).

Clock tree
----------

The tree builder balanced the top's registers against the partitions'
clock pins by itself (``CTS-0033 Balancing latency for clock clk``, 63 delay
buffers). The balance step then found every partition's registers within
17 ps after the mean of the top's own registers, and added 10 delay
buffers in front of the partition pins:

.. code-block:: text

   Partition clock balance: 5 partition pins, 6 register branches, 0 registers on a partition's own net
   Partition clock balance: register mean 724.5 ps, latest partition +2.7 ps
   Partition clock balance: u_combiner registers +2.5 ps from the mean at ss
   Partition clock balance: u_slice0 registers +12.1 ps from the mean at ss
   Partition clock balance: u_slice1 registers +11.6 ps from the mean at ss
   Partition clock balance: u_slice2 registers +1.1 ps from the mean at ss
   Partition clock balance: u_slice3 registers +16.2 ps from the mean at ss

The insertion delay of 724 ps and the spread of the top's own registers are
the problem of this pass. The top's port and link registers range over
261 ps at SS:

.. code-block:: text

   clock_ss "mean 693.4 ps, 1326 port registers within 261.4 ps"
   1012.09 source latency u_link1.cmb_credit_reg/CLK ^
   -388.54 target latency u_slice1/clk ^

and the worst path of the stage runs from a centre-column register clocked
at 1,016 ps into a slice clocked (with its own tree) near the mean:

.. code-block:: text

   Startpoint: slice_res_valid[3]_reg    1016.3 clock network delay (propagated)
   Endpoint: u_slice3                      394.6 clock network delay (propagated)
                                  -228.3   slack (VIOLATED)

The stage ended at -0.239 ns setup and -0.064 ns hold. The reset inputs'
bound read -239 ps as well, because their input delay was referenced to the
registers' mean arrival, which adds the 707 ps of insertion delay to a bound
that ignores clock latency; the constraint now uses the clock itself
(commit de1a4df).

What the next pass of the top needs: the partitions' clock pins taken off
the tree before it is built, as the SRAM clocks are in the partitions, a
tree for the top's own registers alone, and the partitions then fed by a
delay chain sized from their insertion delay, so that the top's registers
do not spread over the macro tree's delay buffers.

Global route
------------

The global route ran with M6 and M7 holding back 10% (the other layers
25%). Its overflow iterations did not converge: nine of 50 took 24 minutes,
and the stage was stopped. With ten iterations and the overflow left to the
detailed router (commit 54aa6db), run by its script directly from the
clock tree database (the constraint change of de1a4df would make make start
the top again from its floorplan), the router ran ten iterations, disabled
the non-default rule of two clock nets to relieve congestion, and began
further rounds of ten (at the fourth round it disabled the rule on ``clk``
itself). It was stopped after about 2 h 12 min, still in its overflow iterations,
since the session closed. The top has no detailed route, GDS or sign-off run
in this pass.
