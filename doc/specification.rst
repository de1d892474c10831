.. ----------------------------------------------------------------------------
.. specification.rst    Plan, floorplan and clocking of EMMETT-DIR
.. ----------------------------------------------------------------------------

========================
EMMETT-DIR specification
========================

1. Design
=========

EMMETT-DIR is the coherence hub of an eight-socket node controller and the
only ordering point of the system. It is one flat hard block, ``emmett_dir``,
in ASAP7 at 1.0 GHz, with about 50,000 standard cells (estimate) and 24 SRAM
macros. One pipeline orders at most one request a cycle, reads and updates
the directory set of its line, and writes the resulting messages into the
egress queues of all affected sockets in the same cycle. The directory holds
8,192 lines in eight banks. The ports and registers are specified in the
EMMETT-DIR interface datasheet. The change order (scrub on correction) is a
second revision of the block, and section 9 gives how the base revision is
prepared for it.

2. Units
========

The block contains the units below, one RTL module each. Cell counts are
planning estimates for all copies at a window depth of four.

==================  ======  ==========================================================  ======
Unit                Copies  Function                                                    Cells
==================  ======  ==========================================================  ======
``ingress_port``    8       Input register, queue control, window payloads, credits     8,000
``queue_sram``      16      Wrapper of the 64 x 64 two-port queue macro                 0
``ordering_unit``   1       Window metadata, age matrix, pick, bank reservation         5,000
``bank_slice``      8       Bank macro wrapper, address select, write enable, gating    4,500
``dir_pipeline``    1       Read merge, correction, bypass, update, encode, clear       9,500
``error_log``       1       Error flags, counts and address, injection, fatal flag      800
``multicast``       1       Role merge for each port, multicast register                1,500
``egress_port``     8       Staging FIFO, queue control, output register, credits       12,000
``ctl_regs``        1       AXI4-Lite slave in the ``clk_ctl`` domain                   1,200
``clock_gate``      many    Wrapper of the kit's integrated clock gate                  100
``reset_sync``      2       Reset synchronizer, one for each clock domain               12
==================  ======  ==========================================================  ======

The units sum to about 42,600 cells, and buffering, hold repair and the clock
tree bring the estimate to about 50,000. ``dir_pipeline`` holds four
``secded_decode`` and four ``secded_encode`` units. The banks are ``fakeram7_256x256``
macros and the queues ``fakeregfile_64x64`` macros. The project keeps its own
simulation model of ``fakeregfile_64x64``, because the model shipped with the
platform has the wrong ports.

3. Pipeline
===========

3.1 Stages
----------

A request moves through the stages below. Cycle 0 is the cycle in which it is
valid on ``sockN_rx_valid``, and every stage ends in a register.

=====  =====  ===========  ==========================================================================
Cycle  Stage  Place        Action
=====  =====  ===========  ==========================================================================
0      IN     Port strip   Input register captures the request
1      ENQ    Side strip   Window write if the queue is empty and no refill is in flight, else queue
2      PICK   Centre       Oldest eligible entry picked, its valid bit cleared, its bank recorded
3      RD     Channels     Set index and chip enable reach the bank, payload leaves its strip
4      RDD    Channels     Macro output gated, ORed along each row, registered at the centre
5      COR    Centre       SEC-DED decode and correction of four ways, bypass match selects
6      UPD    Centre       Bypass select, tag match, protocol action, victim, new set, roles
7      WR     Centre       Encode, injection, bank write, roles merged into the multicast register
8      MC     Both strips  Multicast register drives both edges, staging write
9      EQW    Side strip   Staging head to the output register or the egress queue
10     OUT    Port strip   Message valid on ``sockN_tx_valid``
=====  =====  ===========  ==========================================================================

The pipeline after PICK never stalls. A request waits only at the pick, for
an older entry, its bank (section 3.2) or egress room (section 3.4).

Four paths set the cycle time. The pick, the clearing of the picked entry and
the bank reservation it records form a single-cycle loop over the 32 window
entries. UPD is a second single-cycle loop, because the set that one lookup
writes is the bypass input of the next. The RDD path starts with the macro's
218 ps clock-to-output delay, taken as 240 ps with a 10% margin for the
typical-only model, and keeps about 700 ps for the gating, the OR along the
row and up to 130 um of wire (estimate). The MC path fans out from the centre
to the staging FIFOs of all eight ports, about 110 um each way. Each path is
judged at the first placement, and one that misses by more than 5% of the
period is fixed in the RTL.

3.2 Read-to-write distance and bank block
-----------------------------------------

A lookup picked in cycle P reads its bank in P+1, passes RDD, COR and UPD,
and writes in WR in P+5. The read-to-write distance D, in cycles from the
read to the write, is therefore 4 (``READ_TO_WRITE``). Each lookup holds its
bank's write slot in its WR cycle whether or not it writes, so the block is
known at the pick, long before the write decision in UPD, and the slot is
free for the scrub of the change order.

A bank has one port. A lookup picked in cycle Y reads in Y+1, and the write
slot of that cycle is held by the lookup picked in Y+1-(D+1) = Y-D. The pick
in cycle Y is therefore blocked for the bank picked in Y-D. Two reads cannot
meet, because at most one lookup is picked a cycle, and two writes cannot
meet for the same reason, so no other pair falls on one bank in one cycle.
Every register added between RD and WR raises D by one.

3.3 Bypass
----------

A write at the end of cycle Y'+D+1 is seen by a read in cycle Y+1 only when
Y' is at most Y-D-1. The lookup picked in Y-D writes in the cycle of the read,
but never to the same bank. The D-1 = 3 lookups picked in Y-1 to Y-D+1 may
use the same bank and set, and none has written when lookup Y reads.

UPD of lookup Y, in cycle Y+D, keeps the updated set of each of those D-1
lookups that writes, with its bank and set, and takes the youngest matching
set in place of the corrected read data. The match is on the set
and not the line, because a write replaces all four ways. A lookup that does
not write leaves the stored set unchanged, so the younger lookup's own read is
as good. This also makes the correction count independent of the spacing of
the lookups (EMMETT-DIR interface datasheet, section 6.1). The bank and set
comparisons are made in COR from registered values, so the UPD loop adds only
the write flags and the data select.

3.4 Egress room
---------------

A lookup can send two messages to one port, while the egress queue takes one
write a cycle and the link sends one message a cycle. Each egress port
therefore has a staging FIFO of S = 12 messages in flops (``STAGING_DEPTH``)
ahead of its 64-entry queue. The FIFO takes up to two messages at the end of
MC and passes one a cycle to the queue, or to the output register when the
queue is empty.

Each egress port registers its room flag from its own counts, the eight flags
are ANDed, and the ordering unit registers the result again. A pick in cycle
Y therefore uses the counts of cycle Y-2, which include the staging writes
made up to the end of Y-3. A lookup writes staging at the end of its MC
cycle, six cycles after its pick, so the counts include the lookups picked up
to Y-9. The lookups picked in Y-8 to Y-1 are unseen, so N = 8
(``ROOM_LAG``). With the pick itself, N+1 = 9 lookups may add messages that
the counts do not show, at most two each to one port, 18 in all.

The pick goes ahead only when every egress port meets both limits below.

- Staging count at most S-N-1 = 3.
- Staging count plus queue count at most 64+S-2(N+1) = 58.

The second limit keeps staging and queue within their 76 entries even when
the link sends nothing, because 58 + 18 = 76. The first keeps the FIFO within
S while the queue accepts. The nine lookups arrive at the ends of cycles Y-2
to Y+6, and in each of these cycles the FIFO gains at most two messages and
passes one on, so it holds at most 3 + 9 = 12. When the queue is full the
FIFO stops passing messages on, and the second limit then holds it at no more
than 76 - 64 = 12.

No message can be lost. The pipeline after PICK has no stall, so a message
could be lost only by a write into a full staging FIFO or a full queue. The
two limits exclude the first, and the FIFO moves a message on only when the
queue has a free entry. A socket that withholds credits fills its port, and
the limits then stop every pick until it drains, which is why sockets must
consume hub messages without waiting to send.

Random traffic seldom leaves more than two messages in a staging FIFO, so the
limit of 3 does not slow it. Every register added on the room path or between
WR and the staging write raises N by one and lowers both limits.

3.5 Latency
-----------

An uncontended request is picked in cycle 2, and its messages are valid on
every destination ``sockN_tx_valid`` pin in cycle 10. The limit is 13, so
three cycles are kept for transport registers that the floorplan may need,
each of which raises D or N as stated above.

4. Directory
============

4.1 Organisation
----------------

The line address selects bank ``addr[2:0]``, set ``addr[10:3]`` and tag
``addr[39:11]``. Each bank is one ``fakeram7_256x256`` macro of 256 words of
256 bits, and one word holds a set of four 64-bit ways. The fields of a way
are given in the EMMETT-DIR interface datasheet, section 7.1.

Each way carries 7 check bits over its 57 data bits, a Hsiao (64,57) code,
whose 57 data columns are the 7-bit values of odd weight 3 or more. It
corrects one error and detects two in a way. COR holds four decoders and WR four encoders, one for
each way. The replacement pointer is stored in all four ways, so a marked way
does not hide it.

4.2 Directory clear
-------------------

The SRAM contents are unknown after power-up, and a ``clk`` reset must leave
no stale ownership behind. After every ``clk`` reset ``dir_pipeline`` writes
an empty set to all 256 sets of the eight banks in parallel, which takes 256
cycles, and no entry is picked until it is done (EMMETT-DIR interface
datasheet, section 2.1).

4.3 Errors and the fatal stop
-----------------------------

A single-bit error is corrected in COR and counted as given in the EMMETT-DIR
interface datasheet, section 6.1. The base revision writes a corrected set
back only when the lookup also changes it.

A way that decodes as uncorrectable is marked. A marked way never hits, and
the mark travels with the set through UPD and the bypass. Whenever the set is
written, the marked way is stored with two check bits inverted, so it still
decodes as uncorrectable. The code detects at most two errors in a way, so a
marked way that takes a third error can decode as correctable with wrong
contents.

A lookup that does not hit a good way, in a set that holds a marked way, is
fatal. A miss there would allocate or evict and grant the line from memory,
while the marked way may still name a socket that owns the line with
modified data, so two sockets could hold it writable. A fatal lookup sends no
message and writes nothing. It raises the fatal and uncorrectable events in
WR, and ``error_log`` sets the fatal flag at the end of that cycle. From the
next cycle, six cycles after the fatal lookup was picked, no entry is picked,
so no further ingress credit becomes owed. The lookups picked in the five
cycles between are looked up normally, each under the same rule. The stop
ends only with a ``clk`` reset, and the error registers stay readable over
AXI. The behaviour at the ports is given in the EMMETT-DIR interface
datasheet, section 4.5.

The error registers are kept in ``error_log`` in the ``clk`` domain beside
WR, because a one-cycle event can fall between two ``clk_ctl`` edges, and the
AXI slave reads them as synchronous paths. An AXI clear becomes a one-cycle
``clk`` pulse. The injection register is the testbench's only means of
creating directory errors.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The block has the two clocks below.

===========  ===========  =======  ===================================================
Clock        Port         Period   Source
===========  ===========  =======  ===================================================
``clk``      ``clk``      1.0 ns   Memory-channel clock of the node controller
``clk_ctl``  ``clk_ctl``  2.0 ns   ``clk`` divided by two outside, edges aligned
===========  ===========  =======  ===================================================

The constraints declare ``clk_ctl`` as a 2.0 ns clock of its own port, in
phase with ``clk``, and the sign-off configuration names the two clocks as
related. Paths between the domains are therefore timed as synchronous paths
and need no synchronizer. A clock generated from the ``clk`` port was not
used, because its source latency would replace the latency that the timer
measures and could not carry the integration skew below. The skew between the two
clock pins is bounded at 20 ps early or late (EMMETT-DIR integration notes,
section 1), and the constraints of both modes apply it as source latency on
``clk_ctl``. Without it, a path between the domains that closes hold with no
slack would fail by the skew, and the block's Liberty view does not show such
internal paths to the chip's timing. Uncertainty is 30 ps for setup and 10 ps
for hold in every mode, with 5% OCV. The ``clk_ctl`` tree is balanced to the
insertion delay of the ``clk`` tree.

5.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``ctl_rst_n`` the ``clk_ctl`` domain,
each through one ``reset_sync`` in its own domain. The first two flops of the
synchronizer are cleared asynchronously by the pin and shift in a one after
it rises. A chain of ordinary flops follows, four in the ``clk`` domain and
two in the ``clk_ctl`` domain, and only its output reaches other registers
and port gating. All other registers reset synchronously, because the kit's
scan flops have no asynchronous reset.

The ordinary flops synchronize the assertion as well as the release. An
asynchronous edge that reached synchronous-reset registers just before a
clock edge could reset some and not others, while the other domain and the
AXI master keep sampling them without a synchronizer. The ``clk`` domain
therefore enters reset on the fifth rising edge of ``clk`` after ``rst_n``
falls and works normally again from the seventh rising edge after it rises.
The ``clk_ctl`` domain enters reset on the third rising edge of ``clk_ctl``
after ``ctl_rst_n`` falls and works normally again from the fifth. The chain
needs the pin low only long enough to clear its first two flops, because they
then hold its input high until the second edge after the pin rises, so the
minimum low time of four cycles in the EMMETT-DIR interface datasheet,
section 2, is kept with margin.

What each reset alone does in both domains is given in the EMMETT-DIR
interface datasheet, section 2. A ``clk`` reset clears all coherence state and
starts the directory clear. The AXI ready outputs are held low while either
domain is in reset, the ``clk`` domain included because every writable
register is in it.

The ready outputs are registers on ``clk_ctl``, and a ready output that
accepts at one ``clk_ctl`` edge was set at the edge before, two ``clk``
cycles earlier. ``ctl_regs`` therefore does not follow the ``clk`` reset
itself but a warning from the ``clk`` synchronizer. The warning is a register
that holds the OR of the first three ordinary flops. It rises after the
second ``clk`` edge after ``rst_n`` falls, two cycles ahead of the reset, and
falls with the reset after the sixth edge after ``rst_n`` rises. A ready
output is set only at a ``clk_ctl`` edge at which the warning is low, so the
ready outputs at edge n depend on the warning after edge n-3. The warning of
the ``clk_ctl`` synchronizer has no load, because the ``clk_ctl`` reset
clears the ready registers directly.

The table below follows one ``clk`` reset for both phases of ``clk_ctl``.
Edge n is the nth rising edge of ``clk`` after the pin changes. In phase A
``clk_ctl`` rises at the odd edges, and in phase B at the even edges. The
warning and reset columns give the values after the edge. The ready columns
give the ready outputs at the ``clk_ctl`` edges, where "held" means held low
by the warning and "open" means set when a transfer waits. Edges 1 to 4
after the rise are the same as the last rows after the fall.

====  ====  =======  =====  ======  ==============  ==============
Pin   Edge  Warning  Reset  Domain  Ready, phase A  Ready, phase B
====  ====  =======  =====  ======  ==============  ==============
Fall  1     low      low    normal  open
Fall  2     high     low    normal                  open
Fall  3     high     low    normal  open
Fall  4     high     high   normal                  open
Fall  5     high     high   reset   held
Fall  6     high     high   reset                   held
Rise  5     high     high   reset   held
Rise  6     low      low    reset                   held
Rise  7     low      low    normal  held
Rise  8     low      low    normal                  held
Rise  9     low      low    normal  open
Rise  10    low      low    normal                  open
====  ====  =======  =====  ======  ==============  ==============

In both phases the ready outputs are held at every ``clk_ctl`` edge from fall
edge 5, the entry edge, to rise edge 8, so no transfer is accepted while the
``clk`` domain is in reset. A transfer accepted at fall edge 3 or 4 completes
with an OKAY response, and the reset clears the effect of a write. The first
transfer after the reset can be accepted at rise edge 9 in phase A and rise
edge 10 in phase B. Rise edge 8 in phase B is held although the domain works
normally from rise edge 7, because the warning falls with the reset and not
earlier.

5.3 Modes and scan
------------------

The block has the two modes below.

==========  =========  ==================================  ==============
Mode        Name       Clocks                              Case analysis
==========  =========  ==================================  ==============
Functional  ``func``   ``clk`` 1.0 ns, ``clk_ctl`` 2.0 ns  ``scan_en`` 0
Scan shift  ``shift``  Both 10.0 ns, in phase              ``scan_en`` 1
==========  =========  ==================================  ==============

Scan uses mux-D flops, stitched after placement into chains of one clock
domain each, with at most 500 flops a chain, on the 32 chain ports. The
``clk_ctl`` domain (64 flops) takes one chain and the ``clk`` domain (14,391
flops at the window depth of section 8) the other 31, at most 465 a chain. Every clock gate has its test enable on ``scan_en``. The reset
synchronizer flops are on no chain.

6. Floorplan
============

6.1 Size
--------

The macro area is 26,100 um2, eight banks of 33.25 x 84.0 um (22,344 um2) and
16 queues of 8.36 x 28.0 um (3,745 um2). The standard cells are estimated at
9,650 um2, a mean of 0.19 um2 for each of 50,000 cells with about a quarter of
them scan flops. The 35,750 um2 of cells and macros at a starting
utilization of 50% need a core of about 71,500 um2. The planned core is
298 x 240 um (71,520 um2, aspect 1.24), and the outline is fixed at RTL freeze
from the cells counted then.

The RTL is frozen. Its synthesized netlist has 49,381 standard cells with an
area of 7,845 um2, and the macros' LEF outlines cover 26,089 um2. The 33,934
um2 at a starting utilization of 50% need 67,868 um2. The outline below is
fixed from that figure, rounded up to whole sites (54 nm) in width and whole
rows (270 nm) in height at an aspect of 1.24. The die has a margin of 1.08 um
(four rows) around the core.

=====  ==========  ==========  ==========
Box    Width um    Height um   Area um2
=====  ==========  ==========  ==========
Core   290.142     234.090     67,919.3
Die    292.302     236.250     69,056.3
=====  ==========  ==========  ==========

The starting utilization is 49.96% and the core aspect 1.239. Later RTL
changes keep this outline.

6.2 Placement
-------------

The floorplan follows the data flow from both side edges into the centre and
back, as in the figure (um from the south-west corner of the core).

::

       0    15  23   43                                        247  267 275  290
  234  +----+---+----+-----------------------------------------+----+---+----+
       |port| Q |win |  ch B4   ch B5   ch B6   ch B7    (N)    |win | Q |port|
       | 0  | u |and |                                         |and | u | 4  |
  150  |    | e |stag|-----------------------------------------|stag| e |    |
       | 1  | u |ing |  central band: ordering unit, read      |ing | u | 5  |
       |    | e |    |  merge, correction, bypass, update,     |    | e |    |
       | 2  | s |    |  multicast, error_log                   |    | s | 6  |
   99  |    |   |    |-----------------------------------------|    |   |    |
       |    |   |    |  ch B0   ch B1   ch B2   ch B3    (MX)   |    |   |    |
       | 3  |   |    |                                         |    |   | 7  |
   15  |    |   |    |-----------------------------------------|    |   |    |
       |    |   |    |  south strip: AXI, resets, clock entry  |    |   |    |
    0  +----+---+----+-----------------------------------------+----+---+----+

Each side has a 15 um port strip with the link registers, a column of eight
queue macros 8.36 um wide, and a 20 um strip with the window payloads and the
egress staging. The queue macros have their pins on one 28 um face, turned
toward the core (MY on the west, N on the east). They are stacked in port
order from north to south, the ingress and egress macro of each port within
its 58.5 um of edge, and take 224 um of the 234 um height.

The bank macros have all pins on one 84 um face, with the read data at one end
of it. The north row is placed N and the south row MX, so that the read data
pins of every bank lie next to the central band. A channel of at least 12 um
on the pin face of each bank holds its address select, write enable and read
gating. The 203.4 um between the side strips give each bank a slot of 50.9 um,
so its channel is 17.6 um wide. The gated read buses of a row are ORed toward
the middle of the row, so 512 read wires reach the central band in place of
2,048. In height, the 15 um south strip and two rows of 84 um leave 51.1 um
for the central band.

6.3 Routing, power and clock
----------------------------

Signals route on M2 to M7. M7 is vertical with a pitch of 64 nm. One third of
its tracks is reserved for the controller's data network passing overhead,
as bands of 32 tracks (2.048 um) in every 96 (6.144 um), counted from the
west edge of the block. The bands are routing blockages that no signal wire
or strap may enter, and the LEF view carries them.

The power grid uses M1 rails, M5 and M6 straps, M5 straps over each macro to
its M4 supply pins, and M7 straps in the gaps between the reserved bands. The
M7 straps are the block's supply pins.

The clock pins are at the centre of the south edge, and the ``clk`` tree is
rooted in the central band, between both side edges and both bank rows, so
that the port registers of the two edges are balanced (section 7). The
macros' clock pins join the register tree after it is built.

6.4 Clock tree
--------------

The ``clk`` register tree is built with clusters of up to 30 registers
within 60 um and buffers 100 um apart. The builder's default spacing gave
twelve buffer levels and 141 ps between the earliest and latest register at
SS, with the port registers of the north-east corner 38 ps after the mean.
The builder leaves each tree buffer at its branch point, which can lie 70 um
from its loads. A tree buffer whose loads include side edge port registers
more than 20 ps after the mean is therefore moved part or all of the way to
the centre of its loads, whichever gives the smallest spread of the side
edge port registers.
The ``clk_ctl`` tree is delayed at its root by a chain of buffers to the
mean arrival of the ``clk`` registers.

The macros' clock pins join the register tree after it is built, each
through a buffer beside the macro, so that every macro is clocked a set
lead L ahead of the mean register arrival. The SRAM views give a setup and
a hold time of 50 ps and a clock-to-output delay of 218 ps at every corner,
each taken with the 10% derate of a typical-only view. The lead is derived
from three paths at a period T of 1,000 ps and the uncertainties of
section 5.1.

================  ================================================  ==============================
Path              Condition                                         With L = 60 ps at SS
================  ================================================  ==============================
Register to SRAM  register delay <= T - 30 - 55 - L                 855 ps for write data
SRAM to register  read delay <= T - 30 - t(setup) - 240 + L         about 760 ps for read data
SRAM hold, FF     L(FF) + t(clock to Q) + wire >= 55 + 10           met by the clock, no buffers
================  ================================================  ==============================

The fast corner's insertion delay is about 0.6 times the slow one's (277
against 459 ps in run r10), so a lead of 60 ps at SS is about 36 ps at FF.
Together with a register's clock-to-output delay that meets the SRAMs'
hold time by the clock, so the hold repair does not put delay buffers on
the macro inputs. Every macro must lie between 35 and 85 ps ahead at SS at
the end of the clock tree stage. Below 35 ps the hold repair buffers the
macro inputs, and above 85 ps the bank write data, which starts at the WR
registers and fans out to all eight banks, has less than 830 ps.

Routing moved the leads by -6.0 to +21.8 ps from the clock tree stage's
placement estimate to extraction in run r13, most on the longest relay
wires, which are routed on M6 and M7. The clock tree stage therefore aims
every macro at 52 ps and holds it between 41 and 63 ps, which is the
window above less that step. A branch whose estimated head leaves it outside
that window is hung on whichever of six nearby tree buffers gives the nearest
measured lead, and its buffer sizes are chosen again.

The final stage measures every macro's lead again with the parasitics
extracted from the routed database, before fill. A macro that lies outside
the window of 35 to 85 ps has the threshold flavour of the buffers that
serve it alone (its pin buffer and relay) chosen again among L, SL and R
of the same size, and the combination nearest 52 ps with every clock pin
of the macro inside the window is kept. A flavour swap keeps the cell's
outline and pins, so no wire changes, and the stage stops if the swaps
leave any setup or hold figure worse.

7. Budgets
==========

The implementation is held to the targets below. Figures for paths through
the macros rest on the typical-only SRAM models and are estimates.

===================  ==========================================================
Item                 Target
===================  ==========================================================
Setup and hold       Met in both modes at SS 0.63 V 100 C and at FF, with 5% OCV
                     and the uncertainties of section 5.1
Socket link ports    Input and output delay 450 ps of the 1.0 ns period
AXI4-Lite ports      Input and output delay 1.0 ns of the 2.0 ns period
Test ports           45% of the period of the mode
Port register skew   Within 50 ps of the mean arrival, on both side edges
SLVT share           At most 32% of cells
Static IR drop       At most 3% on each rail, with 5 mW for each bank macro and
                     1.5 mW for each queue macro
Routing              No global-routing overflow, every SRAM pin reached without
                     DRC violations
===================  ==========================================================

The base revision's sign-off in run r31 measured the figures below against
these targets, with the SRAM setup and hold checks at 55 ps.

===================  ==========================================================
Item                 Run r31, base revision
===================  ==========================================================
Setup and hold       Setup +0.2 ps at SS, into a clock gate, and +4.5 ps on the
                     worst path into an SRAM; hold +18.1 ps at SS, +10.6 ps at
                     TT, +3.6 ps at FF, the worst path ending at an SRAM pin
Port register skew   27.4 ps at SS
SLVT share           9.7% of 68,543 cells
Static IR drop       1.48% on VDD, 1.47% on VSS
Routing              No overflow after 13 extra global-routing iterations, 0
                     opens, shorts or rule violations
Macro clock lead     44.3 to 78.0 ps ahead of the mean ``clk`` register arrival
                     at SS, with extracted parasitics
===================  ==========================================================

A socket port leaves 520 ps of the cycle inside the block after the
uncertainty, shared on an output by the clock arrival at the register, its
clock-to-output delay and the wire to the pin. The minimum input delay is 0,
so each input bit needs at least the clock arrival at its register as delay,
and hold buffers on the 528 socket input bits are expected. LVT cells are used
without limit, and SLVT cells are kept for the paths of section 3.1.

The macros draw 64 mW in the IR-drop analysis (8 x 5 mW and 16 x 1.5 mW),
and the standard cells take the activity of the sustained workload run. The
3% is the block's share of the supply drop, measured from its M7 pins.

8. Window depth
===============

The window depth ``WINDOW_DEPTH`` is accepted from 2 to 8 and was planned
at 4. It sets the size of the block more than any other parameter, because
each entry costs 64 payload flops in its port strip and a row and column of
the age matrix, and the pick loop grows with the number of entries.

The depth is set from the first synthesis. The table below gives the cells
and flip-flops of the synthesized netlist (ORFS synthesis with the settings
of ``flow/config.mk``, macros included) at four depths.

=====  =======  ================  ========  ===========
Depth  Entries  Credits per port  Cells     Flip-flops
=====  =======  ================  ========  ===========
4      32       68                40,895    11,730
6      48       70                44,470    13,483
7      56       71                49,594    14,455
8      64       72                50,579    15,491
=====  =======  ================  ========  ===========

``WINDOW_DEPTH`` is 7. That depth comes nearest the estimate of 50,000
cells, and its ``clk`` domain flops (14,391) fit the 15,500 that 31 chains
of 500 hold, where a depth of 8 would leave 9 flops to spare. The deeper
window also raises the sustained rate, since an entry whose bank is blocked
holds up fewer younger requests.

9. Provision for the change order
=================================

The change order writes a corrected set back in the write slot of the lookup
that corrected it, even when no state changes, and counts these write-backs
in an 8-bit saturating counter. At most 250 cells may be added or moved on
the frozen base placement and clock tree. The base revision provides the
following.

- The write enable of each bank is a separate AND gate in its channel, of
  the held slot and the write decision. The change order adds one term at
  the write decision input.
- The chip enable is formed from the read select and the output of that gate,
  so the added term reaches both ``we_in`` and ``ce_in``.
- The write address is selected by the held slot and not by the write
  decision, so a scrub writes the right set without change.
- WR encodes the new set of every lookup, whether or not it writes, so a
  scrub stores the corrected set with good check bits.
- The correction flag of each lookup is carried to WR, where it is available
  as a correction with no state change.
- The counter joins ``error_log`` in the central band, where ``clk`` leaves and
  scan chains already are. It is planned in the unused bits 31:24 of
  ERR_COUNT, cleared by bit 3 of ERR_CLEAR, so the AXI read path gains no new
  address.
- A scrub counts as a write for the bypass, so a younger lookup that overlaps
  it takes the scrubbed set and counts no correction.
- Placement density in the channels leaves room for the new gates.

The change is estimated at about 100 cells: one OR gate and its buffering in
each channel, the counter with its saturation and clear, the read path and the
bypass term. The base database is the frozen start of the change order.
