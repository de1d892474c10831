.. ----------------------------------------------------------------------------
.. protocol_models.rst    Murphi models of the protocol and pipeline
.. ----------------------------------------------------------------------------

=========================================
EMMETT-DIR protocol and pipeline models
=========================================

Two Murphi models check the coherence protocol of the interface datasheet
(sections 4, 5 and 7) before the directory and ordering RTL is written. The
message model checks the protocol as the sockets see it. The pipeline model
checks that the directory pipeline, cycle by cycle, gives the same state and
messages as a directory that reads and writes each set at once.

1. Message model
================

The message model (``model/message_protocol.m``) has three sockets, each a
cache with the transient states that the hub's messages require, and the
home memory on socket 0. The hub takes one request at a time in one global
order, applies the actions and the allocation and eviction rules of the
datasheet, merges the roles of each port into one opcode, and places the
victim message before the line message in a FIFO for each port. Line data
travels on an unordered network. A home memory read waits for every
write-back that was announced before it. A message that a socket's state
does not expect is an error, and so is a role combination with no opcode.

The model checks the properties below in every reachable state.

- At most one socket holds a line modified.
- While a socket holds a line modified, every other readable copy has an
  invalidation already queued to it.
- The owner, and every readable copy without a queued invalidation, holds
  the last value written.
- When no transaction is open, the directory matches the caches and memory
  holds the last value of every line that no socket owns.
- Once sockets stop issuing requests, every open transaction completes, so
  a stuck transaction shows as a deadlock.

2. Pipeline model
=================

The pipeline model (``model/dir_pipeline.m``) steps one clock cycle per
transition. It holds the windows with their age list, the bank reservation
of the last D picks, the RD, RDD, COR, UPD, WR and MC stage registers, the
bypass of the D-1 previous writing lookups matched on bank and set, the
banks with their check state per way, the injection register, the fatal
stop, the egress staging and queue counts, and the room flags registered
twice. A pick at cycle P reads its bank at P+1 and writes it at P+5. A pick
is blocked only for the bank picked four cycles before, by a fatal stop, or
by a lack of room.

The checks are these.

- The set used in UPD equals the set of a one-step reference directory,
  so the messages, which depend only on that set, are equal too.
- No bank is read and written in one cycle.
- No staging buffer or egress queue overflows.
- Entries of one port and one bank are picked in arrival order.
- A correction is never counted for a lookup that takes the bypass.
- A fatal request changes nothing, and the requests ordered after it
  follow the normal rules.
- A pipeline that cannot drain shows as a deadlock.

The reference learns an uncorrectable mark when a lookup reads it from the
SRAM, since a bypass shows the set as it was before the injection (datasheet
section 6.2). A mark lost after that differs from the reference.

The hazard run allows three requests from two ports and one injection of
one or two bits. The room run (``ROOM_RUN``) allows unlimited requests,
sends two messages to port 0 for every lookup and lets port 0's link
withhold credits.

3. Size and omissions
=====================

The sizes below are the smallest at which requests collide.

=====================  ====================================================
Model                  Size
=====================  ====================================================
Message model          3 sockets, 2 lines in one set of 1 way, home socket
                       0, egress FIFOs of 3, ordering only with 2 free
                       entries in every FIFO
Pipeline, hazard run   2 ports of 2 window slots, 3 targets (two sets of
                       bank 0, one of bank 1), 2 ways, 3 requests, D = 4
Pipeline, room run     As the hazard run with unlimited requests, N = 8,
                       S = 10 and a queue of 10
=====================  ====================================================

The following are left out. In the message model the second line is only
read, and each socket has one transaction open at a time, to bound the
states. In the pipeline model the directory action is reduced to a set
value of three states that a request may change, with up to two messages a
port. The ingress SRAM and its refill path, the directory clear, resets and
the AXI registers are not modelled, and injection aims only at way 1 of
bank 0. The room run scales S and the queue down and keeps the room formula
and N = 8.

4. Running
==========

``make model`` builds each verifier with ``rumur --threads 4``, compiles it
with ``-O2 -mcx16`` and runs it, with output in ``build/model``. A run
passes only when the verifier exits with 0 and reports no error. The table
gives the figures of the run made with that command.

=====================  ==========  ========
Run                    States      Time (s)
=====================  ==========  ========
Message model          3,341,984   54
Pipeline, hazard run   458,386     60
Pipeline, room run     312,289     48
=====================  ==========  ========

Each check was seen to fail on a changed model. Turning off the home rule of
section 5, removing the bypass, raising either room term by one or holding
home memory reads for ever gives a counterexample.

5. Findings
===========

A home that owns a line before the data has reached it can serve a stale
read. The home is ordered as owner, and a FWD_S or BINV_M for the line
arrives before its data. The hub sends no MEM_WB because the owner is the
home, and a later MEM_RD at the home is served from memory that does not
yet hold the data. The model therefore requires that a home which gives up
a line before its data has arrived holds every later MEM_RD of that line
until the data is written to its memory (``HOME_WAITS_FOR_OWN_DATA``).

Up to five requests ordered after a fatal request have left their windows
before the stop reaches the pick, because the fatal request is found in UPD
and the stop blocks the pick from P+6. The first version of the reference
let no request after a fatal one take effect, and the model found these
requests. The hub lets them complete by the normal rules, which is safe
because a later request that misses in the marked set is fatal itself, and
a request that hits a good way or goes to another set cannot touch the
damaged line. The reference therefore applies the normal rules to them. The
switch ``SQUASH_AFTER_FATAL`` checks the other choice, in which a stop
register in the pipeline removes their roles, writes and events.

The room formula holds only when S is at least N+2. With S = N+1 a staging
buffer that was empty when the pick saw it drains once less than it fills
and overflows by one message. The design's S = 12 and N = 8 meet the
condition.

6. Decisions
============

The datasheet left the points below open, and the models decide them as
follows.

- Line data may reach a requester before its commit marker. The socket
  holds the data until the marker arrives.
- A PutM's data goes to the home when CMT_PUT arrives while the socket
  still owns the line. If a forward or back-invalidation comes first, the
  data goes with that message and CMT_PUT brings none.
- On FWD_S the owner sends the line to the requester and separately to the
  home, also when the requester is the home.
- A sharer that upgrades with GetM waits for the data of the MEM_RD.
- A home memory read waits for every write-back announced before it, and
  reads are served in order.
- Error events are counted only for lookups that read the SRAM, and a fatal
  lookup always counts its uncorrectable event.
- The uncorrectable mark travels in the bypass, and a marked way is always
  written with two check bits inverted.
- A lookup that changes nothing does not write and is not in the bypass.
- Requests arriving at two ports in one cycle are ordered by port number,
  and a slot picked at P takes a new request at P+2 at the earliest.
