.. ----------------------------------------------------------------------------
.. integration.rst    Conditions for placing EMMETT-DIR in the chip
.. ----------------------------------------------------------------------------

============================
EMMETT-DIR integration notes
============================

EMMETT-DIR is one flat hard block, ``emmett_dir``, in ASAP7. The chip around
it must meet the conditions below. The ports and registers are specified in
the EMMETT-DIR interface datasheet and the block in the EMMETT-DIR
specification.

1. Clocks
=========

``clk`` runs at 1.0 GHz. ``clk_ctl`` must be ``clk`` divided by two outside
the block, with each of its rising edges aligned with a rising edge of
``clk``. The block times the paths between the two domains as synchronous
paths without synchronizers, so this alignment is part of its timing. In
scan shift both pins carry the same 100 MHz clock in phase.

The skew between the ``clk`` and ``clk_ctl`` pins must stay within 20 ps,
early or late, in both modes. The block's constraints apply this skew as
source latency on ``clk_ctl``, in addition to the uncertainty. With a larger
skew, a path between the domains that closes hold with a small slack could
fail in silicon, and the block's Liberty view omits its internal
register-to-register paths, so the chip's timing cannot find the failure.

2. Resets
=========

``rst_n`` and ``ctl_rst_n`` may each be asserted alone or together at any
time. What each does is given in the EMMETT-DIR interface datasheet,
section 2. The chip must also meet the conditions below.

- A ``clk`` reset clears all coherence state, so the caches and link logic of
  every socket are reset with ``rst_n``.
- A socket's link logic returns its initial egress credits only after it has
  seen the first ingress credit from the hub. The hub and a socket can leave
  reset a cycle apart, and a credit returned while the hub's counter is still
  in reset would be lost for good.
- The AXI master is reset with ``ctl_rst_n``, because a transfer in progress
  at a ``clk_ctl`` reset gets no response. During a ``clk`` reset alone the
  AXI ready outputs are low and the master waits.

3. Link protocol
================

Each socket must meet the obligations below on its link.

- It consumes hub messages without waiting to send. The hub stops ordering
  every request while any egress port is near full, so a socket that waits to
  send before it takes hub messages can stop the whole node.
- It never sends a request without an ingress credit.
- It has at most 127 egress credits outstanding at any time.
- It takes one hub message in each cycle in which ``sockN_tx_valid`` is high.

4. Pins and routing
===================

The pins are placed on the edges below. Socket ports are in port order from
north to south, each port within 60 um of edge.

=====  ==========================================================  =====
Edge   Ports                                                       Pins
=====  ==========================================================  =====
West   ``sock0`` to ``sock3``, rx and tx                           528
East   ``sock4`` to ``sock7``, rx and tx                           528
South  ``clk``, ``clk_ctl``, ``rst_n``, ``ctl_rst_n``              4
South  AXI4-Lite (``axi_*``)                                       106
South  ``scan_en``, ``scan_in``, ``scan_out``                      65
=====  ==========================================================  =====

The chip's path to or from a socket pin may take at most 450 ps of the 1.0 ns
``clk`` period, and the path to or from an AXI pin at most 1.0 ns of the
2.0 ns ``clk_ctl`` period. The minimum for both is 0. The ``clk`` and
``clk_ctl`` pins are at the centre of the south edge.

One third of the M7 tracks over the block is kept free for the controller's
data network passing overhead. M7 runs vertically with a 64 nm pitch, and the
block leaves the first 32 tracks (2.048 um) of every 96 (6.144 um), counted
from its west edge, free of metal. The LEF view carries these bands as
obstructions, and the chip may route its data network in them across the
block.

5. Power
========

The supply pins are the VDD and VSS straps on M7 in the gaps between the
reserved bands, and the chip connects to them from the layer above. The
block's static IR drop is held to 3% of the supply on each rail, measured
from these pins, with 5 mW for each bank macro, 1.5 mW for each queue macro
and the standard cells at the activity of the sustained workload run. The
drop in the chip's grid down to the pins adds to it, so the chip must hold
its own share of the supply budget.

The sign-off of the base revision in run r31 gave the figures below. They rest on the macros' stated powers and their
typical-only views, so they are estimates.

=======================  ==================================================
Figure                   Run r31
=======================  ==================================================
Total power              198.1 mW at TT, sustained workload activity
Static IR drop, VDD      10.4 mV, 1.48% of the 0.7 V supply
Static IR drop, VSS      10.3 mV, 1.47% of the 0.7 V supply
Supply pins              24 VDD and 23 VSS strap shapes on M7
=======================  ==================================================

6. Scan
=======

Scan uses mux-D flops on 32 chains, with ``scan_in[i]`` and ``scan_out[i]``
at the ends of chain i. ``scan_en`` is 1 in shift and 0 in functional
operation. Each chain holds at most 500 flops of one clock domain, so 500
shift cycles (5 us at 100 MHz) load every chain. One chain is clocked by
``clk_ctl`` and the others by ``clk``, and both clocks are pulsed together in
shift. The test ports have 45% of the period as input and output delay in
each mode.

7. Hand-off views
=================

The views below are delivered for each of the two revisions, the base
(``emmett_dir``) and the scrub revision of the change order, in
``build/emmett_dir/handoff`` and ``build/emmett_dir_eco/handoff``
(``make handoff``, ``make eco-handoff``). Each folder holds a SHA256SUMS
file of its views.

=========================  =========================================================
File                       Contents
=========================  =========================================================
emmett_dir.gds             Layout of the block, with the macros as cells without layout
emmett_dir.lef             Outline, pins, supply straps and obstructions, the M7 bands included
emmett_dir_slow.lib        Timing abstract of the port paths at SS (0.63 V, 100 C)
emmett_dir_typical.lib     Timing abstract at TT
emmett_dir_fast.lib        Timing abstract at FF
emmett_dir.v               Gate-level Verilog of the routed block, without fill and taps
emmett_dir.def             Placement and routing of the block
emmett_dir.spef            Parasitics extracted from the routed block
emmett_dir_func.sdc        Constraints of the functional mode
emmett_dir_shift.sdc       Constraints of the scan shift mode
=========================  =========================================================

Each Liberty view is written in a session with its corner alone and from the
functional constraints without their driving cells, so the chip's own
drivers of the clock and data pins are counted once, at the top. The kit's
extraction rules hold one RC corner, so the one SPEF serves all three
timing corners. The SDC files set the port budgets from the mean register
arrival of the routed clock trees through the ``at_mean_arrival`` procedure
of the sign-off tool's ``sdc.tcl``, which the chip's timing must load
before them.

8. Macro models
===============

The 24 macros use the platform's ``fakeram7_256x256`` and
``fakeregfile_64x64`` views. They have a typical timing view only (0.7 V,
25 C) and no layout, and the same typical figures are used at every corner.
Every figure of the block that rests on a path through a macro, including the
arcs of its Liberty view, is therefore an estimate. The block is planned with
a clock-to-output delay of 240 ps and a setup and a hold time of 55 ps for
the macros, the model's 218 ps and 50 ps with a 10% margin. A memory that
replaces a model must stay within these figures at every corner, or the
block must be timed again. The project keeps its own simulation model of
``fakeregfile_64x64``, because the model shipped with the platform has the
wrong ports.

9. Scrub revision
=================

The scrub revision (``emmett_dir_eco``) is made from the base revision's
routed database by a functional ECO. Its outline, pins, clock trees, power
grid and M7 bands are those of the base revision, and the conditions of
sections 1 to 6 hold unchanged. It adds the scrub write-back and the
saturating SCRUB_COUNT register at AXI4-Lite offset 0x01C, which the
interface datasheet of the scrub revision specifies. In run r31 the change
added 71 cells and moved none, and the repair and timing ECO stages brought
the count of cells added or moved to 79. Its port register skew (27.4 ps
at SS), static IR drop (1.48% on VDD, 1.47% on VSS) and
hold slack at FF (+3.8 ps, with the 55 ps SRAM hold time) were measured
by its own sign-off.
The scrub revision is not signed off, because the equivalence of its
layout with the patched RTL is proved for all but 234 registers and 184
macro inputs.
