.. ---------------------------------------------------------------------------
.. top_flow_1.rst  First top layout with the real partition views
.. ---------------------------------------------------------------------------

==========================
Top flow with real views
==========================

``make top`` took the top RTL (11,850 cells after synthesis), the PHY
views and the partition's own abstract and timing views through routing
to a merged GDS. The die is 1.13 : 1, because the partition outline
follows its cell count. At final the top has 15,310 cells, setup
+134.1 ps at SS and hold +3.0 ps at FF, 0 router violations and 3.0 %
SLVT.

Turning off the router's crosstalk buffering saved about 2,000 buffers
that no limit asks for. Stitching the top's chains after the tree in
leaf order cut the tree-stage hold buffers from 944 to 28.

The top's sign-off was run only for lock, design and bench (all passed,
``bench_window_cycles`` 2,796). A whole run was not made, because its
levels check needs a passing partition run. Flat timing across both
levels, the PHY pin IR script and the top's DRC and LVS were not run.
