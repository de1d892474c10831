.. ----------------------------------------------------------------------------
.. design_review.rst    Cases that broke the plan, and their fixes
.. ----------------------------------------------------------------------------

==========================
EMMETT-DIR design review
==========================

The plan was reviewed twice against the statement of work by reviewers with
no part in it, who worked concrete cases through it step by step. The table
below gives each case that broke the plan, its severity, the fix now in the
design and the check that covers it. Interface, specification and
integration stand for the EMMETT-DIR interface datasheet, specification and
integration notes.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Socket 3 streams GetM misses to full sets whose victims it shares, so
       port 3 gets two messages a lookup into a queue that takes one a cycle.
       A check of free queue entries sees the backlog too late.
     - serious
     - A staging FIFO of S = 12 flops ahead of each egress queue. A pick goes
       ahead only within the two room limits of specification 3.4.
     - +test=egress_stall, +test=queues_full, +test=workload, RTL assertion
       in egress_port, pipeline model
   * - DR-2
     - A room check that sees each egress write in the next cycle overfills
       the queue once one register sits on the multicast or room path.
     - serious
     - N counts every register between the counts and the pick and before
       the staging write. S and N are design parameters.
     - +test=egress_stall with the pipeline as built, RTL assertion in
       egress_port, pipeline model
   * - DR-3
     - A GetS X from socket 0 arrives while its PutM X is being refilled
       from the queue, which counts as empty. The GetS enters the window
       first, and socket 0 is forwarded its own line.
     - serious
     - A request enters the window directly only when the queue is empty and
       no refill read is in flight.
     - +test=refill_order, RTL assertion in ingress_port and ordering_unit,
       message protocol model
   * - DR-4
     - From power-up, or all ones in a netlist simulation, every way reads
       as a valid owned line. After a ``clk`` reset alone, old ownership
       survives and a GetS is forwarded to a socket that holds nothing.
     - serious
     - Every ``clk`` reset is followed by a clear of all sets of the eight
       banks, and no ingress credit is granted before it ends (interface
       2.1).
     - +test=resets on RTL and netlists, with the directory SRAMs started
       from all ones and from random contents
   * - DR-5
     - A double-bit error clears an owner bit. The next write of the set, or
       the bypass, passes the way on as good, and a later GetM finds no
       owner, so two sockets hold the line writable.
     - serious
     - A way with an uncorrectable error is marked. The mark travels through
       UPD and the bypass, and the way is stored with two check bits inverted
       until a ``clk`` reset.
     - +test=errors, double-bit injection and then lookups of the set at
       pick distances 1 to D and later, pipeline model
   * - DR-6
     - One-cycle error events counted in the ``clk_ctl`` domain are missed
       between its edges, and a counter in the south strip leaves the change
       order no ``clk`` leaf or scan chain nearby.
     - serious
     - Error flags and counts are kept in ``error_log`` in the ``clk``
       domain beside WR. An AXI clear acts as one ``clk`` pulse, and an event
       in the cycle of a clear counts after it.
     - +test=errors, correctable errors in consecutive cycles and a clear in
       the cycle of an event
   * - DR-7
     - A bank writes only with ``ce_in`` and ``we_in`` both high. If
       ``ce_in`` rose in the write slot only for a planned write, the change
       order's new term would count scrubs that never reach the macro.
     - minor
     - ``ce_in`` is formed from the read select and the output of the write
       enable gate, and the write address follows the held slot
       (specification 9).
     - +test=errors on the change-order revision, with a scrubbed set read
       back without error
   * - DR-8
     - A socket leaves reset a cycle before the hub and returns its initial
       egress credits into a counter still in reset, so they are lost.
     - minor
     - A socket returns its initial egress credits only after the hub's
       first ingress credit (integration 2).
     - +test=resets, with the socket released a cycle before the hub
   * - DR-9
     - A block four picks back and a three-deep bypass fit the planned
       pipeline only. One more register between RD and WR hands a lookup a
       stale set and lets a read meet a write on one bank.
     - minor
     - The block and the bypass depth are stated as D and D-1, with D the
       read-to-write distance as built (specification 3.2 and 3.3).
     - Pipeline model with D as built, +test=collisions at pick distances
       1 to D
   * - R2-1
     - Socket A owns line X when two bits of X's directory way flip. A GetM
       from socket B misses, replaces the marked way without a
       back-invalidation and gets the line from memory, while A keeps writing
       X. Only a status bit shows the error.
     - serious
     - A lookup that misses in a set with a marked way is fatal. It sends and
       changes nothing, STATUS.fatal is set and ordering stops until a
       ``clk`` reset (interface 4.5).
     - +test=errors, double-bit injection into an owned way and then a miss
       in its set
   * - R2-2
     - ``clk_ctl`` reaches its pin 40 ps after ``clk``. A hold path from
       ``error_log`` to the AXI read register fails by about 30 ps, and chip
       timing with the Liberty view cannot see it.
     - serious
     - The skew between the ``clk`` and ``clk_ctl`` pins is bounded at 20 ps
       either way (integration 1), and the constraints of both modes apply
       it as source latency on ``clk_ctl``.
     - Functional and scan shift constraints, source latency on ``clk_ctl``
       timed in sign-off
   * - R2-3
     - With ``rst_n`` low and ``ctl_rst_n`` high, the AXI slave accepts a
       write that clears a count or arms the injection. The write is
       answered but lost in the reset of ``error_log``.
     - serious
     - The ``clk`` reset synchronizer gives the AXI slave a warning two
       ``clk`` cycles ahead of its reset, so the ready outputs are low at
       every ``clk_ctl`` edge at which the ``clk`` domain is in reset, in
       both phases of ``clk_ctl`` (interface 2, specification 5.2).
     - +test=resets, AXI writes during a ``clk`` reset alone and an access
       in the first cycle after it
   * - R2-4
     - ``ctl_rst_n`` falls alone just before a ``clk_ctl`` edge during a
       write that clears a count. The asynchronous edge resets some registers
       and not others, and the ``clk`` domain samples a metastable strobe.
     - serious
     - Each reset synchronizer passes its output through further ordinary
       flops, four for ``clk`` and two for ``clk_ctl``, before it reaches any
       synchronous-reset register or port gating (specification 5.2).
     - +test=resets, each reset alone in mid-traffic with its entry cycle
       checked, and the clock-domain crossing check of sign-off
   * - R2-5
     - Four lookups to a set with one flipped bit are picked in a row, and
       the first changes the set. All four read the bit before that write, so
       the count rises by four, against one when they are six cycles apart.
     - minor
     - A lookup that takes its set from the bypass counts no correction
       (interface 6.1). In the change order a scrub counts as a write for the
       bypass.
     - +test=errors, lookups to a corrected set at pick distances 1 to 3 and
       6, pipeline model
