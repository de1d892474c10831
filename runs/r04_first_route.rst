.. ----------------------------------------------------------------------------
.. r04_first_route.rst    First routing attempt on the clock-tree database
.. ----------------------------------------------------------------------------

=========================
r04 First routing attempt
=========================

``flow/route.tcl`` was run on the clock-tree database of r03 with 8
threads. Global routing ended with no overflow on any layer after 32
minutes, most of them in the router's extra iterations.

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1039573        272401           26.20%             0 /  0 /  0
   M3             1485445        452181           30.44%             0 /  0 /  0
   M4             1156710        280417           24.24%             0 /  0 /  0
   M5             1366455        247371           18.10%             0 /  0 /  0
   M6             1277889        376940           29.50%             0 /  0 /  0
   M7              818019         95314           11.65%             0 /  0 /  0
   Total          7144091       1724624           24.14%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1150410 um
   [INFO GRT-0303] Global routing runtime = 00:32:01

Repair on the global routes inserted 382 buffers for slew and capacitance,
fixed 11 setup endpoints by sizing and Vt swaps, and inserted 178 hold
buffers, after which the flow reported no setup or hold TNS. M7 carries
11.65% of its resource, with a third of its tracks blocked for the data
network overhead.

Detailed routing did not start. The script passed the layer range to
``detailed_route`` as options that this OpenROAD no longer takes::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
   Error: route.tcl, 94 DRT-0509

The fix is to take the range from ``set_routing_layers``, which the stage
already sets, and to run the stage again. The route therefore has no DRC
count, wire length after detailed routing or extracted timing yet.

Not checked: why global routing needed 25 and more extra iterations at a
total usage of 24%. The congestion map was not read before this record.
