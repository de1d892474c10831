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
     - +test=scrub on the scrub revision (part scrub_single: a flip in each
       bank is scrubbed and the next read finds no error), and +test=errors
       there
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

Change order review
===================

The change order (scrub on correction) was reviewed as built in the scrub
revision, against the statement of work and through its datasheet,
specification and RTL. The table below gives each case that broke it, in
the form of the table above.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R3-1
     - Socket 1 sends GetS X, which socket 2 holds in S, to a set with one
       flipped bit. The set changes, and the RTL writes it back as a scrub
       and adds one to SCRUB_COUNT, as interface 6.1 states. Specification 9
       defines the scrub flag as a correction with no state change,
       registered in WR, so it is low for this request. In the RTL the flag
       is the AND of the registered correctable and fatal events of the
       lookup in WR, and no flop of its own.
     - minor
     - Specification section 9 of the scrub revision now defines the scrub
       flag as the correctable event of a lookup that is not fatal, formed in
       WR from the two event flops.
     - +test=scrub on the scrub revision (part scrub_single: a GetS that
       adds a sharer to a flipped set counts one write-back)
   * - R3-2
     - Way 0 of a set has one flipped bit and way 1 is marked. A GetS miss
       is fatal, and three GetS hits on way 0 follow at pick distances 1, 2
       and 3. The fatal request writes nothing, so the next one reads the
       SRAM, counts the error again and scrubs. ERR_COUNT reads 2
       correctable, SCRUB_COUNT 1, where interface 6.1 says four requests
       count one correctable event at any spacing.
     - minor
     - Interface section 6.1 of the scrub revision now states the example
       for requests none of which is fatal, and that a fatal request counts
       its correctable event but leaves the error for the next request to
       count and scrub.
     - +test=scrub on the scrub revision (part scrub_uncorrectable: a fatal
       lookup with a single-bit error in another way writes nothing and
       counts no write-back)

No fault was found in these cases: a flipped bit in a set that does not
change (written with ``ce_in`` and ``we_in`` high at the held slot's bank
and set, and read back without error), lookups to a flipped set at pick
distances 1, 2, 3 and 5 (one correctable event and one scrub, distance 4
being blocked), a correctable and a marked way in one set with a hit (mark
kept) and with a miss (fatal, nothing written), an armed injection meeting a
scrub, a clear of SCRUB_COUNT in the cycle of a scrub (reads 1), saturation
at 255, a ``clk`` reset alone and a ``clk_ctl`` reset alone in mid-traffic
with an access in the first cycle after each, the directory clear after a
reset, the bank write slot rules, the pick and UPD loops and the cell and
flop count. All were worked through the RTL cycle by cycle. The cases up to
saturation were also run in a unit simulation of ``dir_pipeline``, the
eight bank slices and ``error_log`` that is not kept in the repository. The
bench's ``resets`` run passes on the scrub revision, though it does not read
SCRUB_COUNT, and its ``errors`` run fails 9 checks that expect the base
revision's counts.

The figures below come from OpenSTA on the synthesized netlists of both
revisions at the slow corner, with ideal clocks and no wire parasitics, and
from a count of their cells. The change puts an inverter and an AO21 gate in
place of one NOR2 between ``wr_write`` and the bypass select, one gate level
more, and adds a loop from ``event_fatal`` through the bypass select back to
itself. The ECO stage on the frozen database is not written, so the limit of
250 cells added or moved and the clock leaves and scan chains of the new
flops have not been checked on it.

=======================================  ==========  ==========
Figure (synthesized netlist, SS)         Base        Scrub
=======================================  ==========  ==========
``wr_write`` to itself                   374.2 ps    381.6 ps
Longest path from ``wr_write``           425.5 ps    418.4 ps
``event_fatal`` to itself                no path     300.7 ps
Pick loop to ``pick_set``                431.6 ps    431.3 ps
Standard cells                           49,381      49,437
Flip-flops, synchronizers included       14,462      14,470
=======================================  ==========  ==========
