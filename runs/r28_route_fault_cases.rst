.. ----------------------------------------------------------------------------
.. r28_route_fault_cases.rst    Fault cases of the ECO routing step's wire checks
.. ----------------------------------------------------------------------------

=================================================
r28 Fault cases of the ECO routing step's checks
=================================================

After the detailed router, the ECO routing step (eco/route_nets.tcl)
compares the raw words of every fixed-wire net with those it had before
the router ran, and stops when a net held as special wires has a wire of
its own. Both checks had passed in every attempt of runs r24 and r26
(4,608 and 15,946 fixed-wire nets) but had never been seen to fail.

Run r28 ran ``make eco-route-faults`` at commit 4c0d800 plus the new
target and harness (tests/cases/route_fixed_wire_fault.tcl), on 2
threads, on the patch database of run r26's scrub revision. The harness
replaces the detailed router by one that changes a single wire, so the
step's own selection of held, set-aside and fixed-wire nets runs as in a
real attempt (4,609 fixed-wire nets) and only the router is missing.
A case passes only when the step stops with its check's message. The
three cases took 6 minutes in all.

.. list-table:: Fault cases, run r28
   :header-rows: 1

   * - Case
     - Fault
     - Step's message
   * - ``removed``
     - fixed-wire net ``_00000_`` loses its wire
     - ``the detailed router changed the fixed wires of 1 nets, for example _00000_``
   * - ``retyped``
     - the wire of ``_00000_`` is written again as ROUTED, shape for shape
     - ``the detailed router changed the fixed wires of 1 nets, for example _00000_``
   * - ``held``
     - net ``_00001_``, held as special wires, gets an empty wire
     - ``the detailed router wrote wires on 1 held nets``

Not run: a fault that moves one shape of a fixed wire, and a case on the
base revision's timing ECO, which uses the same step.
