.. ----------------------------------------------------------------------------
.. r05_detailed_route.rst    First detailed routing, stopped before the end
.. ----------------------------------------------------------------------------

=================================
r05 First detailed routing
=================================

``flow/route.tcl`` of commit 7e58d60 was run again on the clock-tree
database of r03 with 8 threads, after the layer options were taken out of
``detailed_route`` (r04). Global routing and its repair gave the same
figures as r04. Repair on the global routes inserted 382 buffers for slew
and 178 for hold and met setup and hold by the flow's estimate::

   [INFO RSZ-0038] Inserted 382 buffers in 224 nets.
   [INFO RSZ-0032] Inserted 178 hold buffers.
   clk                                     0.42      (setup, slow)
   clk                                    10.00      (hold, fast)

Detailed routing converged but slowly. Each of the first iterations took
20 to 48 minutes and 33 to 38 GB of memory. The run was stopped in the
sixth iteration by the end of the working session, 3 hours and 23 minutes
after it started, so the stage saved no database.

.. list-table:: Detailed routing iterations of r05
   :header-rows: 1

   * - Iteration
     - Minutes
     - Violations after it
   * - 0
     - 36.8
     - 33,223
   * - 1
     - 48.3
     - 8,154
   * - 2
     - 33.9
     - 7,667
   * - 3
     - 20.7
     - 1,429
   * - 4
     - 3.1
     - 709

Violations after iteration 0 were mostly on M2 to M4, led by end-of-line
keep-out (7,221 on M2) and shorts (2,116 on M2)::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0   1406      0    404      0    336      0     80      0     39      0      9
   Short                0      2   2116     90    734     25    710     59    355     76    881     29    409
   eolKeepOut           0      0   7221      0   1349      0   1578      0    447      0    225      0     27

The stage ran global and detailed routing in one session, so the loss of
the session lost the global routes too. Global routing and its repair are
now a stage of their own (``flow/grt.tcl``, database ``grt``), and
``flow/route.tcl`` starts detailed routing from it.

Not checked in this run: the places of the violations (the router writes
its report only at the end), DRC count, wire length and extracted timing.
